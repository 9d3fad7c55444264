# Global route, repair on its wires, antennas and detailed route

set root [file normalize [file dirname [info script]]/..]
set route_dir $root/build/route
if {[info exists ::env(ROUTE_DIR)]} {
    set route_dir $::env(ROUTE_DIR)
}
set start_db $route_dir/cts.odb
set ::clock_tree_built 1
source $root/flow/setup.tcl
source $root/flow/lib/clock_tree.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_propagated_clock [all_clocks]

# Capacity: Metal2 crowds the pins most, Metal3 next
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set congestion_report $route_dir/congestion.rpt
file delete $congestion_report
global_route -guide_file $route_dir/route.guide -congestion_report_file $congestion_report \
    -allow_congestion -verbose

# Timing on the global routes, then repair with the hold margin of the tree
# stage
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Each round repairs on the routes, legalizes and routes afresh, since an
# incremental route leaves the untouched nets where they crowd the new ones.
# The routes after a repair read slower than the repair assumed, so a few
# rounds are run while setup or hold fails.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    repair_design
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
    puts "route: new cells by domain [fence_new_cells]"
    detailed_placement

    file delete $congestion_report
    global_route -guide_file $route_dir/route.guide -congestion_report_file $congestion_report \
        -allow_congestion -verbose
    estimate_parasitics -global_routing
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "route: round %d, setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
    if {$setup_slack >= 0 && $hold_slack >= 0} break
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Antennas, with diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
puts "route: new cells by domain [fence_new_cells]"
check_placement
set antennas [check_antennas -report_file $route_dir/global_route.antenna.rpt]
puts "route: $antennas antenna violations left on the global routes"

write_db $route_dir/global_route.odb
write_def $route_dir/global_route.def

# Detailed routing only on a route without overflow and with timing nearly
# met, because a congested or late design costs hours there for nothing
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
    close $report
}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "route: overflow markers %d, setup %.3f ns, hold %.3f ns" $overflow $setup_slack $hold_slack]
if {$overflow > 0} {
    error "route: global route overflows ($overflow markers in $congestion_report)"
}
if {$setup_slack < -0.1 || $hold_slack < -0.05} {
    error "route: timing is too far from met for detailed routing"
}

detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
set antennas [check_antennas -report_file $route_dir/route.antenna.rpt]
puts "route: $antennas antenna violations"

write_db $route_dir/route.odb
write_def $route_dir/route.def
