# Outline and signal pins of a block's abstract, for a part that must take
# the same place

# Die size in um, from the macro's SIZE
proc lef_size {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        error "footprint: no SIZE in $lef"
    }
    list $width $height
}

# Flat list of name, layer and box of every signal pin. A pin must have one
# shape, and supply pins are left to the grid.
proc lef_signal_pins {lef} {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set name ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set name [lindex $words 1]
                set use SIGNAL
                set layer ""
                set boxes {}
            }
            USE {
                set use [lindex $words 1]
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                lappend boxes [list $layer [lrange $words 1 4]]
            }
            END {
                if {$name eq "" || [lindex $words 1] ne $name} continue
                if {$use eq "SIGNAL"} {
                    if {[llength $boxes] != 1} {
                        error "footprint: pin $name of $lef has [llength $boxes] shapes"
                    }
                    lappend pins $name {*}[lindex $boxes 0]
                }
                set name ""
            }
        }
    }
    if {![llength $pins]} {
        error "footprint: no signal pins in $lef"
    }
    return $pins
}
