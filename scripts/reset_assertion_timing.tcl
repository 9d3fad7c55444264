# Assertion of the resets that reset control derives from its counter, through
# the flops that they clear asynchronously, on a final layout at one corner
#
# Such a reset asserts when a stage of the counter rises at an hclk edge, so
# everything that it clears changes a little after that edge. The timer leaves
# clear-to-Q arcs out by default, so we turn them on here and report every path
# from the counter stage through the Q pins of the flops that its reset clears.
# This is a report for the run records, not a sign-off check: the drain's paths
# end in registers that it holds in reset or that no valid bit reads.

set corner $::env(RESET_TIMING_CORNER)
set layout_def $::env(RESET_TIMING_DEF)
set_thread_count $::env(NUM_CORES)
source scripts/layout_views.tcl

set mode func
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
if {[info exists ::env(RESET_TIMING_PERIOD)] && $::env(RESET_TIMING_PERIOD) ne ""} {
    # self-test only: a shorter hclk that the assertion paths cannot meet
    create_clock -name hclk -period $::env(RESET_TIMING_PERIOD) [get_ports hclk]
    set_propagated_clock [get_clocks hclk]
}
read_spef $::env(RESET_TIMING_SPEF)

# Counter stages and the flops on their resets
proc counter_stage {stage} {
    foreach cell [get_cells *] {
        if {[regexp "^u_reset_control\\.low_cycles\\\[$stage\\\]" [get_full_name $cell]]} {
            return $cell
        }
    }
    error "no flop of counter stage $stage"
}

set failed 0
foreach {name stage} {front 0 drain 17} {
    set source [counter_stage $stage]
    set sta_preset_clear_arcs_enabled 0
    set outputs {}
    foreach pin [get_fanout -from [get_pins -of_objects $source -filter "direction == output"] -pin_levels 200] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "RESET_B"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend outputs $out
        }
    }
    if {[llength $outputs] == 0} {
        puts "reset assertion: no flop found on the $name reset"
        set failed 1
        continue
    }
    set sta_preset_clear_arcs_enabled 1
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set paths [find_timing_paths -from $source -through $outputs -path_delay $delay -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "reset assertion: no timed path through the $name reset's flops"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "reset assertion: %s reset from %s through %d flop outputs, %s corner, worst %s slack %.3f ns" \
        $name [get_full_name $source] [llength $outputs] $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    foreach path [lrange $paths 0 9] {
        puts [format "  %8.3f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -from $source -through $outputs -to [get_property [lindex $paths 0] endpoint] \
        -path_delay $delay -format full -digits 3
    if {$slack < 0} {
        set failed 1
    }
}
puts "reset assertion timing: [expr {$failed ? "FAIL" : "PASS"}] ($corner corner)"
exit $failed
