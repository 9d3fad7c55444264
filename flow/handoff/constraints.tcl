# Constraints of one mode as the timer holds them, and the clock arrival at
# each register that a port delay refers to

source [file dirname [info script]]/session.tcl
set mode $::env(HANDOFF_MODE)
# The constraints count the port budgets from the routed tree only once it is marked as built.
set ::clock_tree_built 1
set grade_suffix ""
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    set grade_suffix _$::env(SPEED_GRADE)
}
source constraints/$mode$grade_suffix.sdc
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_DIR)/sdc/$mode.$corner.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Reference registers, early and late
set references {}
set file [open $written]
foreach line [split [read $file] \n] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $file
set arrivals [open $::env(HANDOFF_DIR)/sdc/$mode.$corner.arrivals w]
dict for {clock pin} $references {
    set object [get_pins $pin]
    puts $arrivals [list $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}
close $arrivals

# Worst slacks and the slack at every port under the project's constraints,
# which the hand-off constraints must repeat on the netlist
puts [format "constraints: %s %s worst setup %.4f hold %.4f" $mode $corner [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
source [file dirname [info script]]/port_timing.tcl
check_one_corner $corner
write_port_slacks $::env(HANDOFF_DIR)/sdc/$mode.$corner.ports
