# Fill cells and the final database. The GDS is merged afterwards from this
# DEF and the kit's layouts of cells and macros.

set root [file normalize [file dirname [info script]]/..]
set test_inputs_held 1
set stage_input eco_standby.odb
source $root/flow/lib/routed_stage.tcl

# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) next to
# some cells. Fill in the fence joins its group, so that it takes VDD_SW.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# An ECO puts its start's fill back first, wherever the sites are still free,
# so that those cells keep their names and places. The fill that it adds then
# gets a prefix of its own.
if {[info exists ::env(START_FILL)]} {
    source $root/flow/lib/fill.tcl
    lassign [restore_fill $::env(START_FILL)] put_back left_out
    puts "finish: $put_back fill cells of the start put back, $left_out left out"
    filler_placement -prefix $::env(FILL_PREFIX) $fill_masters
} else {
    filler_placement $fill_masters
}
set switched_group [$block findGroup PD_SW]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set fillers {always_on 0 switched 0}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[[$inst getBBox] xMin] >= [$fence xMin]} {
        if {[$inst getGroup] ne $switched_group} {
            $switched_group addInst $inst
        }
        dict incr fillers switched
    } else {
        dict incr fillers always_on
    }
}
puts "finish: fill cells by domain $fillers"
puts "finish: [connect_supplies] supply pins on VDD_SW"
check_placement
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

write_db $route_dir/final.odb
write_def $route_dir/final.def
write_verilog $route_dir/final.v

# Timing of the final DEF on sign-off's extraction, with scan_en held as
# sign-off holds it in the functional mode
set_propagated_clock [all_clocks]
extract_corners $route_dir/final.def
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_setup_endpoints slow 20
report_check_types -max_slew -max_capacitance -violators
