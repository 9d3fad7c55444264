# Checks of a placed stage in one mode, which fail on any fault

set stage $::env(STAGE)
set constraint_mode $::env(MODE)
set start_db [file normalize [file dirname [info script]]/../build/flow/$stage.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/$stage.odb
}
set corners slow
set test_inputs_held 1
set faults {}

# A self-test reads its own copy of the mode's constraints in place of the
# mode's file
if {[info exists ::env(CHECK_SDC)]} {
    rename read_sdc read_sdc_of_mode
    proc read_sdc {args} {
        read_sdc_of_mode {*}[lrange $args 0 end-1] $::env(CHECK_SDC)
    }
}

# Object queries that find nothing, while the constraints are read, are
# constraints that match nothing. Each pattern is queried on its own. The
# timer resolves a design object, as in set_max_transition [current_design],
# by a quiet query of the design's name as a clock and as a port first, so
# that query is passed over.
proc checked_query {command args} {
    if {[lindex $args 0] eq "-quiet" && [llength $args] == 2 && [lindex $args 1] eq [current_design]} {
        return [${command}_as_found {*}$args]
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {![llength $patterns]} {
        if {![llength [${command}_as_found {*}$options]]} {
            lappend ::faults "[join [list $command {*}$options]] matches nothing"
        }
    }
    foreach pattern $patterns {
        if {![llength [${command}_as_found {*}$options $pattern]]} {
            lappend ::faults "[join [list $command {*}$options $pattern]] matches nothing"
        }
    }
    return [${command}_as_found {*}$args]
}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach command $queries {
    rename $command ${command}_as_found
    interp alias {} $command {} checked_query $command
}
source [file dirname [info script]]/setup.tcl
foreach command $queries {
    interp alias {} $command {}
    rename ${command}_as_found $command
}

# Unconstrained endpoints, in the functional mode where every path is timed
if {$constraint_mode eq "func" && ![check_setup -unconstrained_endpoints -verbose]} {
    lappend faults "unconstrained endpoints in mode func"
}

# Macros: fixed, R0 or MX, on the manufacturing grid, inside the core and
# apart from each other
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name is placed [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
}

# Supplies: every supply pin on a net of its kind and domain, every supply
# net joined, and every macro supply pin reached by a via of its net
set switched [$block findGroup PD_SW]
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set on_switched [expr {($group ne "NULL" && $group eq $switched)
        || ([[$inst getMaster] isBlock] && [string match u_switched.* [$inst getName]])}]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "GROUND" ? "VSS" : ($on_switched ? "VDD_SW" : "VDD")}]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getName] ne $wanted} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
        }
    }
}
foreach net {VDD VDD_SW VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "check_power_grid -net $net: $message"
    }
}
foreach net {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend faults "$net has a shape on TopMetal2, which belongs to the chip"
                break
            }
        }
    }
}
proc via_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
foreach net {VDD VDD_SW VSS} {
    set vias($net) [via_boxes [$block findNet $net]]
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set reached 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "Metal4"} continue
            foreach via $vias([[$iterm getNet] getName]) {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
        }
    }
}

foreach fault $faults {
    puts "check: $fault"
}
if {[llength $faults]} {
    error "check: $stage in mode $constraint_mode has [llength $faults] faults"
}
puts "check: $stage in mode $constraint_mode is clean"
