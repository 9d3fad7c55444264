# Detailed route of the globally routed design

set root [file normalize [file dirname [info script]]/..]
set route_dir $root/build/route
if {[info exists ::env(ROUTE_DIR)]} {
    set route_dir $::env(ROUTE_DIR)
}
set start_db $route_dir/global_route.odb
set ::clock_tree_built 1
source $root/flow/setup.tcl
source $root/flow/lib/clock_tree.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_propagated_clock [all_clocks]
source $root/flow/lib/routing.tcl

# The guides and figures of the global route stage, so that the router
# follows the routes that were judged
read_guides $route_dir/route.guide
source $route_dir/global_route.status

# Detailed routing only on a route with little overflow and with timing
# nearly met, because a congested or late design costs hours there for
# nothing
puts [format "route: overflow markers %d, setup %.3f ns, hold %.3f ns" $overflow $setup_slack $hold_slack]
if {$overflow > $route_overflow_limit} {
    error "route: global route overflows ($overflow markers, limit $route_overflow_limit)"
}
if {$setup_slack < -0.5 || $hold_slack < -0.2} {
    error "route: timing is too far from met for detailed routing"
}

detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] router violations"

# Last misses are repaired on the extracted routes, where the layout hooks
# provide that step
if {[info procs repair_on_routes] ne ""} {
    repair_on_routes $platform/rcx_patterns.rules
    puts "route: [detailed_route_num_drvs] router violations after repair"
}
set antennas [check_antennas -report_file $route_dir/route.antenna.rpt]
puts "route: $antennas antenna violations"

write_db $route_dir/route.odb
write_def $route_dir/route.def
