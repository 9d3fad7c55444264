# Routing of the changed nets of a metal-only change, with every other wire held

proc read_net_list {path} {
    set file [open $path]
    set names [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    if {![llength $names]} {
        error "route changed: no nets in $path"
    }
    foreach name $names {
        if {[$::block findNet $name] eq "NULL"} {
            error "route changed: no net $name"
        }
    }
    return [lsort -unique $names]
}

# The router moves any regular wire that is in its way, whatever its wire
# type or dont_touch mark. Every net outside the change therefore becomes
# special, its wires special wires of exactly the same shapes, which the
# router takes as fixed metal and never routes.
proc hold_other_nets {changed} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr count
    }
    return $count
}

# Shapes of every special wire, as one list, to show that routing left them
proc special_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes [list [$net getName] [$via getName] {*}[$box getViaXY]]
                } else {
                    lappend shapes [list [$net getName] [[$box getTechLayer] getName] [$box xMin] \
                        [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# Wires of the changed nets as a list of their codes, one line a net, so that
# another session can draw them again in the patched database. A junction id
# of the list is the position of its point in the net's own list.
proc write_net_wires {changed path} {
    set file [open $path w]
    set decoder [odb::dbWireDecoder]
    foreach name $changed {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            puts $file [list $name {}]
            continue
        }
        if {$wire eq "NULL"} {
            close $file
            error "route changed: $name has no wire"
        }
        set codes {}
        set positions [dict create]
        $decoder begin $wire
        while {[set code [$decoder next]] != 12} {
            switch $code {
                0 {
                    if {[$decoder getRule] ne "NULL"} {
                        close $file
                        error "route changed: $name has a non-default rule"
                    }
                    lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                }
                1 - 2 - 3 {
                    set kind [lindex {{} junction short virtual} $code]
                    set position [dict get $positions [$decoder getJunctionValue]]
                    lappend codes [list $kind $position [[$decoder getLayer] getName] [$decoder getWireType]]
                }
                4 {
                    dict set positions [$decoder getJunctionId] [llength $codes]
                    lappend codes [list point {*}[$decoder getPoint]]
                }
                5 {
                    dict set positions [$decoder getJunctionId] [llength $codes]
                    lappend codes [list point {*}[$decoder getPoint_ext]]
                }
                6 {
                    dict set positions [$decoder getJunctionId] [llength $codes]
                    lappend codes [list block_via [[$decoder getVia] getName]]
                }
                7 {
                    dict set positions [$decoder getJunctionId] [llength $codes]
                    lappend codes [list via [[$decoder getTechVia] getName]]
                }
                8 {
                    lappend codes [list rect {*}[$decoder getRect]]
                }
                9 {
                    set iterm [$decoder getITerm]
                    lappend codes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
                10 {
                    lappend codes [list bterm [[$decoder getBTerm] getName]]
                }
                default {
                    close $file
                    error "route changed: $name has wire code $code, which is not carried over"
                }
            }
        }
        puts $file [list $name $codes]
    }
    close $file
}

proc read_net_wires {path} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign $line name codes
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "route changed: no net $name in the patched design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend names $name

        # A tie net whose every load was taken keeps its cell and no wire
        if {![llength $codes]} continue
        $encoder begin [odb::dbWire_create $net]
        set ids {}
        foreach code $codes {
            set arguments [lassign $code kind]
            set id -1
            switch $kind {
                path {
                    $encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1]
                }
                junction {
                    $encoder newPath [lindex $ids [lindex $arguments 0]] [lindex $arguments 2]
                }
                short {
                    $encoder newPathShort [lindex $ids [lindex $arguments 0]] \
                        [$tech findLayer [lindex $arguments 1]] [lindex $arguments 2]
                }
                virtual {
                    $encoder newPathVirtualWire [lindex $ids [lindex $arguments 0]] \
                        [$tech findLayer [lindex $arguments 1]] [lindex $arguments 2]
                }
                point {
                    set id [$encoder addPoint {*}$arguments]
                }
                via {
                    set id [$encoder addTechVia [$tech findVia [lindex $arguments 0]]]
                }
                block_via {
                    set id [$encoder addVia [$::block findVia [lindex $arguments 0]]]
                }
                rect {
                    $encoder addRect {*}$arguments
                }
                iterm {
                    $encoder addITerm [[$::block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
                }
                bterm {
                    $encoder addBTerm [$::block findBTerm [lindex $arguments 0]]
                }
            }
            lappend ids $id
        }
        $encoder end
    }
    close $file
    return $names
}

# Global and detailed route of the changed nets alone, in a session read from
# the patched DEF. The report names each pin that the router could not reach
# and the held Metal2 wires over it.
proc route_changed_nets {changed} {
    puts "route changed: [hold_other_nets $changed] nets held"
    set before [special_shapes]

    set cells [llength [$::block getInsts]]

    # Antennas are cured by metal bridges alone, since the patch may add no cell
    global_route -guide_file $::route_dir/changed.guide -allow_congestion -verbose
    if {[catch {detailed_route -output_drc $::route_dir/changed_drc.rpt -bridge_antennas -verbose 1} message]} {
        report_covered_pins $changed
        error "route changed: detailed route failed: $message"
    }
    set violations [detailed_route_num_drvs]
    puts "route changed: $violations router violations"

    if {[llength [$::block getInsts]] != $cells} {
        error "route changed: the router added cells"
    }
    if {[special_shapes] ne $before} {
        error "route changed: the router changed held wires"
    }
    puts "route changed: [llength $before] held shapes as they were"

    set antennas 0
    foreach name $changed {
        set count [check_antennas -net $name -report_file $::route_dir/changed_antenna_$name.rpt]
        puts "route changed: $name, $count antenna violations"
        incr antennas $count
    }
    return [list $violations $antennas]
}

proc report_covered_pins {changed} {
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    set pins {}
    foreach name $changed {
        lappend pins {*}[[$::block findNet $name] getITerms]
    }
    foreach net [$::block getNets] {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal2} continue
                foreach iterm $pins {
                    set pin [$iterm getBBox]
                    if {[$box xMax] > [$pin xMin] && [$box xMin] < [$pin xMax] &&
                        [$box yMax] > [$pin yMin] && [$box yMin] < [$pin yMax]} {
                        puts "route changed: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
                            under Metal2 of [$net getName]"
                    }
                }
            }
        }
    }
}

# Nets whose Metal2 wires pass over a pin of the changed nets. The router
# can't reach such a pin past held metal, so these nets are routed again
# with the change. Pins are binned on a 20 um grid to keep the search short.
proc covering_nets {changed} {
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    set bin [expr {20 * [$::block getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach name $changed {
        foreach iterm [[$::block findNet $name] getITerms] {
            set pin [$iterm getBBox]
            for {set x [expr {[$pin xMin] / $bin}]} {$x <= [$pin xMax] / $bin} {incr x} {
                for {set y [expr {[$pin yMin] / $bin}]} {$y <= [$pin yMax] / $bin} {incr y} {
                    dict lappend bins $x,$y [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
                }
            }
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set covering {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $metal2} continue
            set box [$shape getBox]
            set found 0
            for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$found} {incr x} {
                for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin && !$found} {incr y} {
                    if {![dict exists $bins $x,$y]} continue
                    foreach pin [dict get $bins $x,$y] {
                        lassign $pin x0 y0 x1 y1
                        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                            set found 1
                            break
                        }
                    }
                }
            }
            if {$found} {
                lappend covering [$net getName]
                break
            }
        }
    }
    return [lsort -unique $covering]
}
