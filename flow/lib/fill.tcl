# Fill of an ECO's start database, set aside while the patch and its repair
# need free sites and put back afterwards

# Writes each fill cell's name, master, place and orientation to a file, one
# a line, and takes them all out
proc save_fill {file} {
    set out [open $file w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
        incr count
    }
    close $out
    remove_fillers
    return $count
}

# Puts each saved fill cell back under its own name, unless another cell now
# stands on one of its sites. Returns the cells put back and those left out.
proc restore_fill {file} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Every line is read before any cell is placed, so that a file with a
    # line that can't be read is refused whole and changes nothing
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set saved [dict create]
    set number 0
    foreach line $lines {
        incr number
        set fields [split $line \t]
        lassign $fields name master_name x y orient
        set master [$db findMaster $master_name]
        if {[llength $fields] != 5 || $master eq "NULL" || [$master getType] ne "CORE_SPACER"
                || ![regexp {^-?[0-9]+$} $x] || ![regexp {^-?[0-9]+$} $y]
                || $orient ni {R0 R90 R180 R270 MY MYR90 MX MXR90}} {
            error "restore_fill: line $number of $file is not a fill cell's name, master, x, y and orientation: $line"
        }
        if {[dict exists $saved $name] || [$block findInst $name] ne "NULL"} {
            error "restore_fill: line $number of $file names $name, which is taken"
        }
        dict set saved $name [list $master $x $y $orient]
    }

    # Cells of each row as sorted, disjoint spans
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set starts [dict create]
    set ends [dict create]
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        dict set starts $y [lmap span $spans {lindex $span 0}]
        dict set ends $y [lmap span $spans {lindex $span 1}]
    }

    set put_back 0
    set left_out 0
    dict for {name cell} $saved {
        lassign $cell master x y orient
        set x_end [expr {$x + [$master getWidth]}]

        # Only the last span that starts before the fill's end can reach it
        if {[dict exists $starts $y]} {
            set index [lsearch -integer -sorted -bisect [dict get $starts $y] [expr {$x_end - 1}]]
            if {$index >= 0 && [lindex [dict get $ends $y] $index] > $x} {
                incr left_out
                continue
            }
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        incr put_back
    }
    return [list $put_back $left_out]
}
