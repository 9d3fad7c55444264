# Global route, repair on its wires and antennas

set root [file normalize [file dirname [info script]]/..]
set stage_input cts.odb
source $root/flow/lib/routed_stage.tcl

route_globally
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Each round puts diodes on the routes' antennas, repairs timing on them,
# legalizes and routes afresh, since an incremental route leaves the
# untouched nets where they crowd the new ones. The routes after a repair
# read slower than the repair assumed, so a few rounds are run. Slew and
# load keep a fifth of their limits in hand. Setup aims 0.3 ns past the
# guard band, and a round that reaches route_allowance past it with hold met
# ends the stage, because the detailed routes read up to about 0.15 ns
# slower than the global routes once the data edges are sharp.
set setup_margin [expr {$setup_guard_band + 0.3}]
set route_allowance 0.15

# A round is scored by its worse slack, setup counted from the guard band.
# Where the layout hooks can keep a round, the stage ends on the best one.
proc round_score {} {
    return [expr {min([sta::worst_slack_cmd max] * 1e9 - $::setup_guard_band, [sta::worst_slack_cmd min] * 1e9)}]
}
set can_keep [expr {[info procs keep_round] ne ""}]
set best_score [round_score]
set best_round 0
if {$can_keep} {
    keep_round best_round
}
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    puts "global route: round $round, [size_clamps] clamps sized up"
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin
    repair_hold
    puts "global route: new cells by domain [fence_new_cells]"
    detailed_placement

    route_globally
    estimate_parasitics -global_routing
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "global route: round %d, setup %.3f ns, hold %.3f ns, overflow %d" \
        $round $setup_slack $hold_slack [overflow_markers]]
    if {[round_score] > $best_score} {
        set best_score [round_score]
        set best_round $round
        if {$can_keep} {
            keep_round best_round
        }
    }
    if {$setup_slack >= $setup_guard_band + $route_allowance && $hold_slack >= 0} break
}
# The guides and the congestion report on file belong to the last route, so
# the kept round is routed again.
if {$can_keep && $best_round != $round} {
    return_to_round best_round
    route_globally
    estimate_parasitics -global_routing
    puts "global route: back to round $best_round"
}
check_placement
set antennas [check_antennas -report_file $route_dir/global_route.antenna.rpt]
puts "global route: $antennas antenna violations left"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set overflow [overflow_markers]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "global route: overflow markers %d, setup %.3f ns, hold %.3f ns, %d instances" \
    $overflow $setup_slack $hold_slack [llength [$block getInsts]]]

# The detailed route follows these guides and judges these figures
set status [open $route_dir/global_route.status w]
puts $status [list set overflow $overflow]
puts $status [list set setup_slack $setup_slack]
puts $status [list set hold_slack $hold_slack]
close $status

write_db $route_dir/global_route.odb
write_def $route_dir/global_route.def
