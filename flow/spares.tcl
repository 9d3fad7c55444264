# Spare cell groups for metal-only changes, placed ahead of the logic

# Each group holds the gates that most small fixes are built from and one
# scan flop with reset, in one row. Their inputs are held low by tie cells of
# at most eight loads, the library's fanout limit.
set spare_mix {
    inv_0 sg13g2_inv_2
    inv_1 sg13g2_inv_2
    buf sg13g2_buf_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    and2 sg13g2_and2_2
    or2 sg13g2_or2_2
    mux2 sg13g2_mux2_2
    xor2 sg13g2_xor2_1
    flop sg13g2_sdfrbpq_1
}
set tie_fanout 8
set db [ord::get_db]
set group_width 0
set group_inputs 0
foreach {kind master} $spare_mix {
    incr group_width [[$db findMaster $master] getWidth]
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr group_inputs
        }
    }
}
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
incr group_width [expr {$group_ties * [[$db findMaster sg13g2_tielo] getWidth]}]
set group_cells [expr {[llength $spare_mix] / 2 + $group_ties}]

# The netlist's logic by region. The placed design has about
# placed_cell_ratio times the netlist's cells, after buffers, the tree and
# repair, which gives the groups' share of the placed cells.
set switched_group [$block findGroup PD_SW]
set logic [dict create always_on 0 switched 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict incr logic [expr {[$inst getGroup] eq $switched_group ? "switched" : "always_on"}]
}

# Rows of each region, less a band on both sides of the boundary. That
# channel holds the clamps and the return strip and carries every wire
# between the streets and the logic band, and a group there crowds it.
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set keep_out_west [expr {[$fence xMin] - round($spare_boundary_clearance * $dbu)}]
set keep_out_east [expr {[$fence xMin] + round($spare_boundary_clearance * $dbu)}]
set region_rows [dict create always_on {} switched {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [expr {[$box xMin] >= [$fence xMin] ? "switched" : "always_on"}]
    dict lappend region_rows $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}

# Start of a group at a point: the row under it, with the group centred on
# the point and kept inside the row and out of the keep-outs, or nothing
proc spare_site {rows x y width} {
    global keep_out_west keep_out_east site_dbu
    foreach entry $rows {
        lassign $entry x0 y0 x1 y1 row
        if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1} continue
        set start [expr {$x0 + (($x - $width / 2 - $x0) / $site_dbu) * $site_dbu}]
        set start [expr {max($x0, min($start, $x1 - $width))}]
        if {$start < $x0 || $start + $width > $x1} {
            return {}
        }
        if {$start + $width > $keep_out_west && $start < $keep_out_east} {
            return {}
        }
        return [list $start $y0 $row]
    }
    return {}
}

# Distance from a row point to a group, in a straight line or, where a part
# sets spare_reach_metric to manhattan, along x plus y as a route runs
proc spare_distance {dx dy} {
    if {[info exists ::spare_reach_metric] && $::spare_reach_metric eq "manhattan"} {
        return [expr {abs($dx) + abs($dy)}]
    }
    return [expr {hypot($dx, $dy)}]
}

# Group sites by farthest-point selection over the rows of the region, on a
# grid of sample points spare_sample apart: each new group goes to the free
# sample point farthest, in a straight line, from every group so far. That
# keeps the farthest row point from its nearest group about as short as the
# count allows, wherever the placer will put the logic.
# Sample points of the rows, spare_sample apart along each sampled row, each
# with the site of a group centred on it, or none where no group fits or
# where it is not the stride_x-th point along the row
proc spare_samples {rows width stride_x} {
    global dbu spare_sample
    set step [expr {round($spare_sample * $dbu)}]
    set base [tcl::mathfunc::min {*}[lmap entry $rows {lindex $entry 1}]]
    set samples {}
    foreach entry $rows {
        lassign $entry x0 y0 x1 y1
        set height [expr {$y1 - $y0}]
        set stride [expr {max(1, round($step / double($height)))}]
        if {(($y0 - $base) / $height) % $stride != 0} continue
        set y [expr {($y0 + $y1) / 2}]
        set column 0
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            set site {}
            if {$column % $stride_x == 0} {
                set site [spare_site $rows $x $y $width]
            }
            lappend samples [list $x $y $site]
            incr column
        }
    }
    return $samples
}

# Distance from the sample point farthest from its nearest centre
proc farthest_sample {samples centers} {
    set farthest 0
    foreach sample $samples {
        lassign $sample x y
        set nearest 1e18
        foreach center $centers {
            set nearest [expr {min($nearest, [spare_distance [expr {$x - [lindex $center 0]}] [expr {$y - [lindex $center 1]}]])}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}

proc spare_points {rows count width} {
    global dbu spare_rounds
    set samples [spare_samples $rows $width 1]
    set distance [lrepeat [llength $samples] 1e18]
    set sum_x 0.0
    set sum_y 0.0
    foreach sample $samples {
        set sum_x [expr {$sum_x + [lindex $sample 0]}]
        set sum_y [expr {$sum_y + [lindex $sample 1]}]
    }
    set target_x [expr {$sum_x / [llength $samples]}]
    set target_y [expr {$sum_y / [llength $samples]}]
    set points {}
    set reach 0
    while {[llength $points] < $count} {
        set best -1
        set best_score -1e18
        set index -1
        foreach sample $samples far $distance {
            incr index
            lassign $sample x y site
            if {![llength $site]} continue
            if {[llength $points]} {
                set score $far
            } else {
                set score [expr {-abs($x - $target_x) - abs($y - $target_y)}]
            }
            if {$score > $best_score} {
                set best $index
                set best_score $score
            }
        }
        if {$best < 0} break
        lassign [lindex $samples $best] center_x center_y site
        lappend points $site
        set updated {}
        foreach sample $samples far $distance {
            lassign $sample x y
            lappend updated [expr {min($far, [spare_distance [expr {$x - $center_x}] [expr {$y - $center_y}]])}]
        }
        set distance $updated
    }

    # Then each group moves to the middle of the box of the points nearest to
    # it, and to the free sample point closest to that, for a few rounds
    set centers [lmap site $points {list [lindex $site 0] [lindex $site 1]}]
    for {set round 0} {$round < $spare_rounds} {incr round} {
        set bounds [lrepeat [llength $centers] {}]
        foreach sample $samples {
            lassign $sample x y
            set nearest 0
            set nearest_distance 1e18
            set index 0
            foreach center $centers {
                set d [spare_distance [expr {$x - [lindex $center 0]}] [expr {$y - [lindex $center 1]}]]
                if {$d < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $d
                }
                incr index
            }
            set box [lindex $bounds $nearest]
            if {![llength $box]} {
                set box [list $x $x $y $y]
            } else {
                lassign $box x0 x1 y0 y1
                set box [list [expr {min($x0, $x)}] [expr {max($x1, $x)}] [expr {min($y0, $y)}] [expr {max($y1, $y)}]]
            }
            lset bounds $nearest $box
        }
        set moved {}
        foreach box $bounds center $centers {
            if {![llength $box]} {
                lappend moved $center
                continue
            }
            lassign $box x0 x1 y0 y1
            set want_x [expr {($x0 + $x1) / 2.0}]
            set want_y [expr {($y0 + $y1) / 2.0}]
            set best $center
            set best_distance 1e18
            foreach sample $samples {
                lassign $sample x y site
                if {![llength $site] || [list $x $y] in $moved} continue
                set d [expr {hypot($x - $want_x, $y - $want_y)}]
                if {$d < $best_distance} {
                    set best [list $x $y]
                    set best_distance $d
                }
            }
            lappend moved $best
        }
        set centers $moved
    }

    # Sites and the farthest sample point from its nearest group
    set points {}
    foreach center $centers {
        lappend points [spare_site $rows {*}$center $width]
    }
    return [list $points [farthest_sample $samples $centers]]
}

# Group sites as a greedy set cover, where a part sets spare_placement to
# cover. A group may stand at every few sample points along a row, so that
# two never overlap. Each new group goes to the free point that brings the
# most sample points still uncovered within spare_reach_target of a group,
# and a group that the others make redundant is dropped. Where the cover
# needs fewer groups than the region's share, the rest go to the free points
# farthest from every group.
proc spare_cover {rows count width} {
    global dbu spare_sample spare_reach_target
    set reach [expr {$spare_reach_target * $dbu}]
    set samples [spare_samples $rows $width [expr {int(ceil($width / ($spare_sample * $dbu)))}]]

    # Sample points that each free point reaches, and the reverse
    set reached {}
    set reached_by [lrepeat [llength $samples] {}]
    set candidate 0
    foreach sample $samples {
        lassign $sample center_x center_y site
        set near {}
        if {[llength $site]} {
            set index 0
            foreach point $samples {
                set dx [expr {[lindex $point 0] - $center_x}]
                if {abs($dx) <= $reach && [spare_distance $dx [expr {[lindex $point 1] - $center_y}]] <= $reach} {
                    lappend near $index
                    lset reached_by $index [concat [lindex $reached_by $index] $candidate]
                }
                incr index
            }
        }
        lappend reached $near
        incr candidate
    }
    set gain [lmap near $reached {llength $near}]
    set covered [lrepeat [llength $samples] 0]
    set uncovered [llength $samples]
    foreach by $reached_by sample $samples {
        if {![llength $by]} {
            error [format "spares: the row point at (%.1f, %.1f) um lies beyond spare_reach_target of every free site" \
                [expr {[lindex $sample 0] / double($dbu)}] [expr {[lindex $sample 1] / double($dbu)}]]
        }
    }

    set chosen {}
    while {$uncovered > 0} {
        set best -1
        set best_gain 0
        set index 0
        foreach count $gain {
            if {$count > $best_gain} {
                set best $index
                set best_gain $count
            }
            incr index
        }
        if {$best < 0} {
            error "spares: $uncovered row points lie beyond spare_reach_target of every free site"
        }
        lappend chosen $best

        # Points whose group would overlap this one are no longer free
        lassign [lindex $samples $best 2] best_start best_y
        set index 0
        foreach sample $samples {
            set site [lindex $sample 2]
            if {[llength $site] && [lindex $site 1] == $best_y && abs([lindex $site 0] - $best_start) < $width} {
                lset gain $index -1000000
            }
            incr index
        }
        foreach index [lindex $reached $best] {
            if {[lindex $covered $index]} continue
            lset covered $index 1
            incr uncovered -1
            foreach other [lindex $reached_by $index] {
                lset gain $other [expr {[lindex $gain $other] - 1}]
            }
        }
    }

    # Drop a group whose every point another group also reaches
    set times [lrepeat [llength $samples] 0]
    foreach group $chosen {
        foreach index [lindex $reached $group] {
            lset times $index [expr {[lindex $times $index] + 1}]
        }
    }
    set kept {}
    foreach group [lreverse $chosen] {
        set needed 0
        foreach index [lindex $reached $group] {
            if {[lindex $times $index] == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $group
        } else {
            foreach index [lindex $reached $group] {
                lset times $index [expr {[lindex $times $index] - 1}]
            }
        }
    }

    set kept [lreverse $kept]
    while {[llength $kept] < $count} {
        set best -1
        set best_distance -1
        set index 0
        foreach sample $samples {
            lassign $sample x y site
            set free [llength $site]
            foreach group $kept {
                lassign [lindex $samples $group 2] start group_y
                if {$free && [lindex $site 1] == $group_y && abs([lindex $site 0] - $start) < $width} {
                    set free 0
                }
            }
            if {$free} {
                set nearest 1e18
                foreach group $kept {
                    lassign [lindex $samples $group] group_x group_y
                    set nearest [expr {min($nearest, [spare_distance [expr {$x - $group_x}] [expr {$y - $group_y}]])}]
                }
                if {$nearest > $best_distance} {
                    set best $index
                    set best_distance $nearest
                }
            }
            incr index
        }
        if {$best < 0} break
        lappend kept $best
    }

    set points {}
    set centers {}
    foreach group $kept {
        lassign [lindex $samples $group] x y site
        lappend points $site
        lappend centers [list $x $y]
    }
    return [list $points [farthest_sample $samples $centers]]
}

set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_groups {}
set group_index 0
foreach region {always_on switched} {
    # Groups are added until every row point of the region is within
    # spare_reach_target of one, starting from the region's share of
    # spare_share of the placed cells
    set count [expr {max(1, round($spare_share * $placed_cell_ratio * [dict get $logic $region] / $group_cells))}]
    if {[info exists spare_placement] && $spare_placement eq "cover"} {
        lassign [spare_cover [dict get $region_rows $region] $count $group_width] points reach
    } else {
        while {1} {
            lassign [spare_points [dict get $region_rows $region] $count $group_width] points reach
            if {$reach <= $spare_reach_target * $dbu || [llength $points] < $count} break
            incr count
        }
    }
    if {$reach > $spare_reach_target * $dbu} {
        error [format "spares: the %s region has no free sites for its groups, %.0f um from the farthest row point" \
            $region [expr {$reach / $dbu}]]
    }
    puts [format "spares: %d groups of %d cells, %.2f um wide, in the %s region, every row point within %.0f um of one" \
        [llength $points] $group_cells [expr {$group_width / double($dbu)}] $region [expr {$reach / $dbu}]]
    foreach point $points {
        lassign $point x y row
        set prefix [expr {$region eq "switched" ? "u_switched.spare_$group_index" : "spare_$group_index"}]

        # Tie cells first, then the gates and the flop, abutted west to east
        set gates {}
        set inputs {}
        foreach {kind master} $spare_mix {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            lappend gates $inst
        }
        set ties {}
        for {set tie_index 0} {$tie_index < $group_ties} {incr tie_index} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_$tie_index]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_$tie_index]
            [$tie findITerm L_LO] connect $tie_net
            foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
                $iterm connect $tie_net
            }
            lappend ties $tie
        }
        set cells [concat $ties $gates]
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            odb::dbBoolProperty_create $inst spare 1
            if {$region eq "switched"} {
                $switched_group addInst $inst
            } else {
                odb::dbBoolProperty_create $inst always_on 1
            }
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            incr x [[$inst getMaster] getWidth]
        }
        lappend spare_groups [list $prefix $region [expr {[lindex $point 0] / double($dbu)}] [expr {$y / double($dbu)}]]
        incr group_index
    }
}
puts "spares: [llength $spare_groups] groups, [expr {[llength $spare_groups] * $group_cells}] cells"
set table [open $results/spares.tsv w]
puts $table "group\tregion\tx_um\ty_um"
foreach entry $spare_groups {
    puts $table [join $entry \t]
}
close $table
