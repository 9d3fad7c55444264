# Wires of the changed nets, routed in the scratch session, drawn into the
# patched database, which keeps every other wire and every mark of its own

set root [file normalize [file dirname [info script]]/../..]
set route_dir $::env(ROUTE_DIR)
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

if {[info exists ::env(PATCHED_DB)] && $::env(PATCHED_DB) ne ""} {
    read_db $::env(PATCHED_DB)
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
    read_def $::env(PATCHED_DEF)
}
set block [ord::get_db_block]
source $root/flow/lib/route_changed.tcl
set changed [read_net_list $::env(CHANGED_NETS)]

set drawn [lsort [read_net_wires $route_dir/changed_wires.tcl]]
if {$drawn ne $changed} {
    error "route changed: wires drawn for [join $drawn {, }], not for [join $changed {, }]"
}

# The wires must read back exactly as the scratch session wrote them
write_net_wires $changed $route_dir/taken_wires.tcl
foreach path [list $route_dir/changed_wires.tcl $route_dir/taken_wires.tcl] {
    set file [open $path]
    lappend texts [read $file]
    close $file
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
    error "route changed: wires read back differ from the scratch route"
}
puts "route changed: wires of [llength $changed] nets taken over"

set antennas 0
foreach name $changed {
    incr antennas [check_antennas -net $name]
}
puts "route changed: $antennas antenna violations on the changed nets"

# Rules over the whole design, and opens
detailed_route -check_only -output_drc $route_dir/result_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route changed: $violations router violations in the whole design"
puts "route changed: [check_wiring] wiring faults in the whole design"

write_db $route_dir/result.odb
write_def $route_dir/result.def
if {$violations > 0 || $antennas > 0} {
    error "route changed: $violations router violations, $antennas antenna violations"
}
