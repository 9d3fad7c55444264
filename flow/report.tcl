# Timing of a stage at the slow corner, in the functional mode as sign-off
# reads it: run by the place-and-route tool with STAGE set (floorplan, place)

set stage $::env(STAGE)
set start_db [file normalize [file dirname [info script]]/../build/flow/$stage.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/$stage.odb
}
set corners slow
set test_inputs_held 1
source [file dirname [info script]]/setup.tcl

estimate_parasitics -placement
check_setup
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
