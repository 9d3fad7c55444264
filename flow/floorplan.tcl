# Floorplan: die, macros, switched fence, clamp strip, pins, scan flops, grid

source [file dirname [info script]]/setup.tcl
if {[info exists footprint_lef]} {
    source $root/flow/lib/footprint.tcl
}

# Starting area: scan-inserted standard cells plus macros. A tie cell counts
# once for every pin that it drives, because each tied pin gets its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set copies 1
    if {[string match sg13g2_tie* [$master getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set copies [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set area [expr {$copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core twice as wide as tall at the starting utilization, on whole rows and
# sites, with about 20 um of die around it for the pins
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $starting_utilization}]
set rows [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
if {[info exists footprint_lef]} {
    # The die of the part whose place this one takes, with the same margins
    lassign [lef_size $footprint_lef] die_width die_height
    set core_lx $margin_x
    set core_ly $margin_y
    set core_ux [expr {$die_width - $margin_x}]
    set core_uy [expr {$die_height - $margin_y}]
    set core_width [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
} elseif {[info exists ::env(CORE_AREA)]} {
    lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
    set core_width [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
} else {
    set core_lx $margin_x
    set core_ly $margin_y
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Switched region: the east two thirds
set boundary [expr {$core_lx + round($core_width / 3.0 / $site_width) * $site_width}]

# Macros by bank, and the always-on ones
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        lappend banks [list $bank $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
set always_on_banks {}
foreach entry $banks {
    if {![string match u_switched.* [[lindex $entry 1] getName]]} {
        lappend always_on_banks $entry
    }
}

# Each switched macro column has its own broadcast stage, and a macro belongs
# to the column whose stage reaches its pins through logic alone
set macro_column {}
foreach inst [$block getInsts] {
    if {![regexp {g_column\\?\[(\d+)\\?\]\.u_bist_pipe} [$inst getName] -> column]} continue
    set front [list $inst]
    set seen [dict create $inst 1]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                foreach load [$net getITerms] {
                    set sink [$load getInst]
                    if {[dict exists $seen $sink]} continue
                    dict set seen $sink 1
                    if {[[$sink getMaster] isBlock]} {
                        set name [$sink getName]
                        if {[dict exists $macro_column $name] && [dict get $macro_column $name] != $column} {
                            error "floorplan: broadcast stages $column and [dict get $macro_column $name] both reach $name"
                        }
                        dict set macro_column $name $column
                    } elseif {![[$sink getMaster] isSequential]} {
                        lappend next $sink
                    }
                }
            }
        }
        set front $next
    }
}
set switched_columns {}
foreach entry $banks {
    set name [[lindex $entry 1] getName]
    if {$entry in $always_on_banks} continue
    if {![dict exists $macro_column $name]} {
        error "floorplan: no broadcast stage reaches $name"
    }
    dict lappend switched_columns [dict get $macro_column $name] $entry
}
# The shorter switched column stands next to the boundary, so that the rows
# above it, beside the logic band, stay open for the wires that rise from the
# streets to the band
set switched_by_size {}
foreach column [lsort -integer [dict keys $switched_columns]] {
    lappend switched_by_size [list [llength [dict get $switched_columns $column]] $column]
}
set columns [list $always_on_banks]
foreach entry [lsort -integer -index 0 $switched_by_size] {
    lappend columns [dict get $switched_columns [lindex $entry 1]]
}

# A part may keep the full halo on the pin edge alone and a narrower one
# (macro_back_halo) on the back and sides, where no pin needs room. Its rows
# are then cut by the halo of each edge.
set back_halo $macro_halo
if {[info exists macro_back_halo]} {
    set back_halo $macro_back_halo
}

# Columns: A always on, set in from the west edge by a channel for the wires
# that rise from its streets to the logic band, and C against the east edge,
# since no wire crosses east of it. B splits the rest of the switched width
# between the channel west of it and the one between B and C.
set macro_master [[lindex $banks 0 1] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set gaps [expr {$core_ux - $back_halo - $boundary - 2 * $macro_width}]
set gap [expr {$gaps * $boundary_gap_share}]
if {$gap < 2 * $macro_halo || $gaps - $gap < 2 * $macro_halo} {
    error "floorplan: the switched region is too narrow for two macro columns"
}
set column_x [list \
    [expr {$core_lx + $back_halo + $west_channel}] \
    [expr {$boundary + $gap}] \
    [expr {$core_ux - $back_halo - $macro_width}]]

# Where the always-on third is too narrow for a channel on each side of
# column A, the column can stand against the clamp strip instead, with the
# whole channel to its west. Its streets then open on the boundary, and the
# wires to the band rise beside the west pins.
#
# A part may also keep the clamp strip off the column's height, where no
# crossing has a clamp to place, and stand the column against the well gap.
set strip_skips_column [expr {[info exists clamp_strip_skips_column] && $clamp_strip_skips_column}]
if {[info exists always_on_column_east] && $always_on_column_east} {
    set beside [expr {$strip_skips_column ? 0.0 : $clamp_strip_width}]
    lset column_x 0 [expr {floor(($boundary - $well_gap - $beside - $back_halo - $macro_width) \
        / $site_width) * $site_width}]
}

# Rows cut around each macro by its keep-out, the macro with its halo on
# each edge (x0 y0 x1 y1 in um)
proc cut_rows_by_keep_out {keep_outs} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach keep_out $keep_outs {
        lassign [lmap value $keep_out {expr {round($value * $dbu)}}] x0 y0 x1 y1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            set site [$row getSite]
            set step [$site getWidth]
            set name [$row getName]
            set orient [$row getOrient]
            set west_end [expr {[$box xMin] + ($x0 - [$box xMin]) / $step * $step}]
            set east_start [expr {[$box xMin] + ($x1 - [$box xMin] + $step - 1) / $step * $step}]
            odb::dbRow_destroy $row
            if {$west_end > [$box xMin]} {
                odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL \
                    [expr {($west_end - [$box xMin]) / $step}] $step
            }
            if {[$box xMax] > $east_start} {
                odb::dbRow_create $block ${name}_e $site $east_start [$box yMin] $orient HORIZONTAL \
                    [expr {([$box xMax] - $east_start) / $step}] $step
            }
        }
    }
}

# Each column holds face-to-face pairs, stacked from the south edge so that
# the streets line up across the die. The upper macro keeps its pins down
# (R0), the lower one is mirrored to face up (MX), and the pair's collars
# share the street between them. Pairs stand back to back, halo to halo.

set upper_offset [expr {ceil(($macro_height + $street_width) / $row_height) * $row_height}]
set pair_pitch [expr {ceil(($upper_offset + $macro_height + 2 * $back_halo) / $row_height) * $row_height}]
set first_y [expr {$core_ly + ceil($back_halo / $row_height) * $row_height}]

# A part may turn each column over, so that its top macro faces the band and
# its collar stands among the logic there. The lowest macro then faces a half
# street along the south edge, and the two in between share a street.
set faces_band [expr {[info exists columns_face_band] && $columns_face_band}]
if {$faces_band} {
    set back_pitch [expr {ceil(($macro_height + 2 * $back_halo) / $row_height) * $row_height}]
    set first_y [expr {$core_ly + ceil($street_width / 2.0 / $row_height) * $row_height}]
}

# A part may raise every column by a share of the height that its tallest
# column leaves free, so that a second logic band runs along the south edge
# below the streets
if {[info exists column_rise_share]} {
    set tallest [tcl::mathfunc::max {*}[lmap column $columns {llength $column}]]
    set column_height [expr {(($tallest + 1) / 2 - 1) * $pair_pitch + $upper_offset + $macro_height + $back_halo}]
    set free [expr {$core_uy - $first_y - $column_height}]
    set first_y [expr {$first_y + floor($free * $column_rise_share / $row_height) * $row_height}]
}
set column_top {}
set keep_outs {}
set column_a_spans {}
foreach column $columns x $column_x {
    set x [expr {round($x / $site_width) * $site_width}]
    set pairs [expr {([llength $column] + 1) / 2}]
    set slot 0
    set top 0.0
    foreach entry $column {
        set pair [expr {$pairs - 1 - $slot / 2}]
        set y [expr {$first_y + $pair * $pair_pitch}]
        set orientation MX
        if {$slot % 2 == 0} {
            set y [expr {$y + $upper_offset}]
            set orientation R0
        }
        if {$faces_band} {
            # Counted from the south edge: a macro facing the half street,
            # its neighbour back to back, then the next pair across a street
            set from_south [expr {[llength $column] - 1 - $slot}]
            set y [expr {$first_y + $from_south / 2 * ($back_pitch + $upper_offset)}]
            set orientation R0
            if {$from_south % 2 == 1} {
                set y [expr {$y + $back_pitch}]
                set orientation MX
            }
        }
        set top [expr {max($top, $y + $macro_height + ($orientation eq "MX" ? $macro_halo : $back_halo))}]
        if {$top > $core_uy} {
            error [format "floorplan: %d macros need %.1f um of column, and the core is %.1f um tall" \
                [llength $column] [expr {$top - $core_ly}] $core_height]
        }
        if {![llength $column_top]} {
            lappend column_a_spans [list [expr {$y - ($orientation eq "MX" ? $back_halo : $macro_halo)}] \
                [expr {$y + $macro_height + ($orientation eq "MX" ? $macro_halo : $back_halo)}]]
        }
        set inst [lindex $entry 1]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        if {$back_halo == $macro_halo} {
            set halo_dbu [expr {round($macro_halo * $dbu)}]
            odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
        } else {
            # The instance's halo box keeps its edges in order, so it takes
            # the back halo alone, and the keep-out gives the pin edge
            set back_dbu [expr {round($back_halo * $dbu)}]
            odb::dbBox_create $inst $back_dbu $back_dbu $back_dbu $back_dbu
            lappend keep_outs [list [expr {$x - $back_halo}] \
                [expr {$y - ($orientation eq "MX" ? $back_halo : $macro_halo)}] \
                [expr {$x + $macro_width + $back_halo}] \
                [expr {$y + $macro_height + ($orientation eq "MX" ? $macro_halo : $back_halo)}]]
        }
        incr slot
    }
    lappend column_top $top
}
if {$back_halo == $macro_halo} {
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
} else {
    cut_rows_by_keep_out $keep_outs
}

# Rows on the always-on side stop short of the boundary, so that wells on VDD
# and on VDD_SW never meet, and each domain has rows of its own for the grid
set gap_start [expr {round(($boundary - $well_gap) * $dbu)}]
set gap_end [expr {round($boundary * $dbu)}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $gap_start || [$box xMin] >= $gap_end} continue
    set name [$row getName]
    set orient [$row getOrient]
    set west_end [expr {min([$box xMax], $gap_start)}]
    set east_start [expr {max([$box xMin], $gap_end)}]
    odb::dbRow_destroy $row
    if {$west_end > [$box xMin]} {
        odb::dbRow_create $block ${name}_aon $site [$box xMin] [$box yMin] $orient HORIZONTAL \
            [expr {($west_end - [$box xMin]) / $site_dbu}] $site_dbu
    }
    if {[$box xMax] > $east_start} {
        odb::dbRow_create $block ${name}_sw $site $east_start [$box yMin] $orient HORIZONTAL \
            [expr {([$box xMax] - $east_start) / $site_dbu}] $site_dbu
    }
}

# A row shorter than the strap pitch can lie between two straps of one net,
# and its rails of the other net would then reach no strap. Such rows, in
# narrow strips beside the macros, are left out.
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $strap_pitch * $dbu} {
        odb::dbRow_destroy $row
        incr short_rows
    }
}
puts "floorplan: $short_rows rows shorter than the strap pitch left out"

# Switched fence over the east two thirds
set switched_region [odb::dbRegion_create $block PD_SW]
$switched_region setRegionType EXCLUSIVE
odb::dbBox_create $switched_region \
    [expr {round($boundary * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
set switched_group [odb::dbGroup_create $switched_region PD_SW]
foreach inst [$block getInsts] {
    if {[string match u_switched.* [$inst getName]]} {
        $switched_group addInst $inst
    }
}

# Clamp strip on the always-on side of the boundary. A clamp is the AND gate
# outside the switched region that a switched cell drives; any other cell
# there is a crossing without a clamp.
set clamp_region [odb::dbRegion_create $block CLAMPS]
$clamp_region setRegionType INCLUSIVE
set strip_spans [list [list $core_ly $core_uy]]
if {$strip_skips_column} {
    set strip_spans {}
    set from $core_ly
    foreach span [lsort -real -index 0 $column_a_spans] {
        lassign $span low high
        if {$low > $from} {
            lappend strip_spans [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < $core_uy} {
        lappend strip_spans [list $from $core_uy]
    }
}
foreach span $strip_spans {
    lassign $span low high
    odb::dbBox_create $clamp_region \
        [expr {$gap_start - round($clamp_strip_width * $dbu)}] [expr {round($low * $dbu)}] \
        $gap_start [expr {round($high * $dbu)}]
}
set clamp_group [odb::dbGroup_create $clamp_region CLAMPS]
set clamps 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getGroup] ne $switched_group} continue
        if {[string match sg13g2_and2_* [[$inst getMaster] getName]]} {
            $clamp_group addInst $inst
            incr clamps
        } else {
            puts "floorplan: [$inst getName] takes [[$iterm getNet] getName] from the switched region without a clamp"
        }
        break
    }
}
puts "floorplan: [llength [$switched_group getInsts]] switched instances, $clamps clamps"

# Every other cell is always on. Repair leaves clamps and clock gates as they
# are, so that none is folded into other logic.
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL"} {
        odb::dbBoolProperty_create $inst always_on 1
    }
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] eq $clamp_group || $master eq "sg13g2_slgcp_1"} {
        $inst setDoNotTouch 1
    }
}

# The logic band along the north edge starts above column A
set band_bottom [lindex $column_top 0]
source $root/flow/pins.tcl
source $root/flow/scan_swap.tcl

# Each tied pin gets its own tie cell, in the domain of its loads
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
puts "floorplan: new cells by domain [place_new_cells]"

# Spare cell groups, where the settings ask for them
if {[info exists spare_share]} {
    source $root/flow/spares.tcl
}

source $root/flow/grid.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
