# Global placement, scan chains and legalization

set start_db [file normalize [file dirname [info script]]/../build/flow/floorplan.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/floorplan.odb
}
source [file dirname [info script]]/setup.tcl

# The always-on rows are nearly full, and the collar registers of banks 0 to
# 3 heaped up at the east ends of their streets, where the global route
# overflowed. Two sites of padding on each side spread them along the streets.
set collar_registers [get_cells -filter "ref_name =~ sg13g2_*" {g_bank\[*\].u_collar.*}]
puts "global placement: [llength $collar_registers] always-on collar registers padded"
set_placement_padding -instances $collar_registers -left 2 -right 2

# First placement, for the chains
global_placement -density $placement_density
source $root/flow/scan_stitch.tcl

# Drivers of the crossings: every C3 wire that leaves the switched region
# starts at one of them, so they are placed in a strip against the boundary,
# opposite the clamps, and each crossing is a short wire. The multiplexer
# behind them stays free, since holding all of it there crowded the channel
# along the boundary (see the run records).
set switched_group [$block findGroup PD_SW]
set return_path [dict create]
foreach inst [[$block findGroup CLAMPS] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$source getGroup] ne $switched_group || [$master isBlock]} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        dict set return_path $source 1
    }
}
set return_area 0.0
foreach inst [dict keys $return_path] {
    set master [$inst getMaster]
    set return_area [expr {$return_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The strip is a fence of its own for global placement only. The switched
# fence gives up the strip meanwhile, and takes it and its cells back before
# legalization, so that later stages see one switched fence and group.
proc switched_fence {boxes members} {
    set block [ord::get_db_block]
    odb::dbGroup_destroy [$block findGroup PD_SW]
    odb::dbRegion_destroy [$block findRegion PD_SW]
    set region [odb::dbRegion_create $block PD_SW]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region PD_SW]
    foreach inst $members {
        $group addInst $inst
    }
    return $group
}

# The strip lies between the boundary and the switched column next to it
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
set switched_cells [$switched_group getInsts]
set column_west [$fence xMax]
foreach inst $switched_cells {
    if {[[$inst getMaster] isBlock]} {
        set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
set strip_box [list [$fence xMin] [$fence yMin] \
    [expr {[$fence xMin] + round($return_strip_width * $dbu)}] [$fence yMax]]
if {[lindex $strip_box 2] > $column_west - $halo_dbu} {
    error "global placement: the return strip reaches the switched column"
}
lassign $strip_box strip_x0 strip_y0 strip_x1 strip_y1
set strip_area [expr {($strip_x1 - $strip_x0) * ($strip_y1 - $strip_y0) / double($dbu * $dbu)}]
puts [format "global placement: %d drivers of crossings, %.0f um2, in %.0f x %.0f um west of the column at %.1f um" \
    [dict size $return_path] $return_area [expr {($strip_x1 - $strip_x0) / double($dbu)}] \
    [expr {($strip_y1 - $strip_y0) / double($dbu)}] [expr {$column_west / double($dbu)}]]
if {$return_area > $return_strip_density * $strip_area} {
    error "global placement: the drivers of crossings need more than the strip's share of [expr {$return_strip_density * $strip_area}] um2"
}
set strip_region [odb::dbRegion_create $block RETURN_PATH]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region {*}$strip_box
set strip_group [odb::dbGroup_create $strip_region RETURN_PATH]
foreach inst [dict keys $return_path] {
    $strip_group addInst $inst
}
set east_cells {}
foreach inst $switched_cells {
    if {![dict exists $return_path $inst]} {
        lappend east_cells $inst
    }
}
set switched_group [switched_fence [list [list $strip_x1 {*}[lrange $fence_box 1 3]]] $east_cells]

# Placement with the chains and timing
global_placement -incremental -timing_driven -density $placement_density

set members [concat [$switched_group getInsts] [$strip_group getInsts]]
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip_region
set switched_group [switched_fence [list $fence_box] $members]
puts "global placement: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement

# Reach of the spare groups from the placed logic
if {[info exists spare_share]} {
    source $root/flow/lib/spare_reach.tcl
    report_spare_reach
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $results/global_place.odb
write_def $results/global_place.def
write_verilog $results/global_place.v
