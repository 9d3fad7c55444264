# Switched region: group membership and supply of its cells

# Each cell that the netlist brought is in the switched group, in the clamp
# strip or marked always_on. A cell that a later step adds is switched if a
# switched cell drives it or if it drives switched cells alone, and always-on
# otherwise; cells at the ports stay always-on. A new cell that takes a
# switched signal anywhere but into a clamp would be a crossing without one.
proc domain_of {inst switched} {
    set group [$inst getGroup]
    if {$group eq $switched} {
        return switched
    }
    if {$group ne "NULL" && [$group getName] eq "CLAMPS"} {
        return clamp
    }
    if {[odb::dbBoolProperty_find $inst always_on] ne "NULL"} {
        return always_on
    }
    if {[[$inst getMaster] isBlock]} {
        return [expr {[string match u_switched.* [$inst getName]] ? "switched" : "always_on"}]
    }
    return new
}

proc place_new_cells {} {
    set block [ord::get_db_block]
    set switched [$block findGroup PD_SW]
    set counts [dict create switched 0 always_on 0 unclamped 0]

    # Repair can put a buffer or delay cell between a switched driver and its
    # clamp into the group of the clamp that it drives. On VDD its input
    # would float in standby, so it joins the switched group.
    set clamps [$block findGroup CLAMPS]
    set found [expr {$clamps ne "NULL"}]
    while {$found} {
        set found 0
        foreach inst [$clamps getInsts] {
            if {[string match sg13g2_and2_* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $switched} {
                    $clamps removeInst $inst
                    $switched addInst $inst
                    dict incr counts switched
                    set found 1
                    break
                }
            }
        }
    }

    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {[domain_of $inst $switched] ne "new"} continue
            set sources {}
            set sinks {}
            set at_port 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[llength [$net getBTerms]]} {
                    set at_port 1
                }
                if {[$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend sources [domain_of [$driver getInst] $switched]
                    }
                } elseif {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {$load ne $iterm} {
                            lappend sinks [domain_of [$load getInst] $switched]
                        }
                    }
                }
            }
            if {"switched" in $sources && !$at_port} {
                set domain switched
                if {"always_on" in $sinks} {
                    dict incr counts unclamped
                }
            } elseif {[llength $sinks] && [lsort -unique $sinks] eq "switched" && !$at_port} {
                set domain switched
            } elseif {"new" in $sources || "new" in $sinks} {
                continue
            } else {
                set domain always_on
            }
            if {$domain eq "switched"} {
                $switched addInst $inst
            } else {
                odb::dbBoolProperty_create $inst always_on 1
            }
            dict incr counts $domain
            set found 1
        }
    }

    # Cells left between new cells only
    foreach inst [$block getInsts] {
        if {[domain_of $inst $switched] eq "new"} {
            odb::dbBoolProperty_create $inst always_on 1
            dict incr counts always_on
        }
    }
    return $counts
}

# global_connect puts every cell on VDD. Cells of the switched group and the
# switched macros are moved to VDD_SW afterwards, pin by pin, because a rule
# with -region leaves them on the first rule's net without a message. Supply
# pins of dont_touch cells can only be joined while the mark is off.
proc connect_supplies {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    set switched [$block findNet VDD_SW]
    set moved 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        set in_group [expr {$group ne "NULL" && [$group getName] eq "PD_SW"}]
        set macro [expr {[[$inst getMaster] isBlock] && [string match u_switched.* [$inst getName]]}]
        if {!$in_group && !$macro} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "POWER"} continue
            $iterm connect $switched
            incr moved
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return $moved
}

# Clamps stand in their strip at the boundary, and some of their readers are
# far off in the logic band. Repair may not touch a clamp, so a clamp whose
# output edge is slower than clamp_slew at the slow corner gets the stronger
# AND gate here.
set clamp_slew 0.3
proc size_clamps {} {
    set block [ord::get_db_block]
    set clamps [$block findGroup CLAMPS]
    set sized 0
    foreach cell [get_cells -filter "ref_name == sg13g2_and2_1" *] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst getGroup] ne $clamps} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $output slew_max] < $::clamp_slew} continue
        $inst setDoNotTouch 0
        replace_cell $cell sg13g2_and2_2
        $inst setDoNotTouch 1
        incr sized
    }
    return $sized
}
