# Global placement, scan chains and legalization

set start_db [file normalize [file dirname [info script]]/../build/flow/floorplan.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/floorplan.odb
}
source [file dirname [info script]]/setup.tcl

# First placement, for the chains
global_placement -density $placement_density
source $root/flow/scan_stitch.tcl

# Placement with the chains and timing
global_placement -incremental -timing_driven -density $placement_density
puts "global placement: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $results/global_place.odb
write_def $results/global_place.def
write_verilog $results/global_place.v
