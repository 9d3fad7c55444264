# Fill cells and the final database. The GDS is merged afterwards from this
# DEF and the kit's layouts of cells and macros.

set root [file normalize [file dirname [info script]]/..]
set route_dir $root/build/route
if {[info exists ::env(ROUTE_DIR)]} {
    set route_dir $::env(ROUTE_DIR)
}
set start_db $route_dir/route.odb
set ::clock_tree_built 1
source $root/flow/setup.tcl
source $root/flow/lib/clock_tree.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) next to
# some cells. Fill in the fence joins its group, so that it takes VDD_SW.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

# Timing on extracted wires, after the database is written, since extraction
# drops the router's patches
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
