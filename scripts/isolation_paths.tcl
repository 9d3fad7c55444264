# Longest paths from iso_en through the clamps on a final layout, slow corner
#
# The ports trust a switched word only if the alive sample at E4 sees every
# clamp that closed before E3, so the spread of the clamp enable at the port
# registers must stay under one cycle. The sign-off times these paths only
# against their one-period bound, so we list the longest ones and the alive
# samples for the plan.

set corner slow
set layout_def $::env(ISOLATION_DEF)
set_thread_count $::env(NUM_CORES)
source scripts/layout_views.tcl
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(ISOLATION_SPEF)

# Port budgets from the mean clock arrival, as the sign-off reads them
set clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_timing_derate -late 1.05

# Longest endpoints, and the alive samples
report_checks -from [get_ports iso_en] -path_delay max -format end -group_path_count 5 -endpoint_path_count 1
report_checks -from [get_ports iso_en] -path_delay max -format full
set samples [get_pins -hierarchical *alive_sample*/D]
if {[llength $samples] != 2} {
    puts "isolation paths: FAIL, [llength $samples] alive sample pins, expected 2"
    exit 1
}
report_checks -from [get_ports iso_en] -to $samples -path_delay max -format end -group_path_count 2
report_checks -from [get_ports iso_en] -to [get_pins -hierarchical *port.return_*/D] -path_delay max -format end \
    -group_path_count 2

# Time left to the alive samples to settle, and their clock against the return
# registers' clock
report_checks -from [get_pins -hierarchical *alive_sample*/CLK] -path_delay max -format end -group_path_count 4 \
    -endpoint_path_count 1
foreach pattern {*alive_sample*/CLK *return_syndrome*/CLK *return_data*/CLK *return_live*/CLK} {
    set arrivals {}
    foreach pin [get_pins -hierarchical $pattern] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock arrival %-24s %d pins, %.3f to %.3f ns" $pattern [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end]]
}
