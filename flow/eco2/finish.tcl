# Final database of ECO 2, with the start's fill as it stands, and its timing
# on extracted wires

set root [file normalize [file dirname [info script]]/../..]
set test_inputs_held 1
set stage_input result.odb
source $root/flow/lib/routed_stage.tcl

foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}
check_placement

foreach {write suffix} {write_db odb write_def def write_verilog v} {
    $write $route_dir/final.$suffix
}

extract_corners $route_dir/final.def
foreach path {max min} {
    report_worst_slack -$path
    report_tns -$path
    foreach corner $corners {
        report_checks -path_delay $path -corner $corner -format end -group_path_count 3
    }
}

# Paths through the spares that the change uses
foreach pin [get_pins -of_objects [get_cells spare_*] -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] eq "" || [string match *_tie_lo_* [get_full_name [get_nets -of_objects $pin]]]} continue
    report_checks -through $pin -path_delay min_max -format end
}
report_check_types -max_slew -max_capacitance -violators
