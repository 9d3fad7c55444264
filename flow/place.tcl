# Placement: port buffers, repair and legalization

set start_db [file normalize [file dirname [info script]]/../build/flow/global_place.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/global_place.odb
}
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design
puts "place: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement

# Setup repair before the clock tree, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
puts "place: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement
check_placement
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $results/place.odb
write_def $results/place.def
