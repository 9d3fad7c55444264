# Netlist, parasitics and the hand-off constraints of one mode and corner
# read back by the timer, with the slack at every port at each clock point

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_[string map {m40C m55C} $corner].lib

read_verilog $::env(HANDOFF_DIR)/sram_subsystem.v
link_design sram_subsystem
puts "readback: netlist sram_subsystem.v [llength [get_cells *]] instances, [llength [get_ports *]] ports"
read_spef $::env(HANDOFF_DIR)/sram_subsystem_$corner.spef
source [file dirname [info script]]/port_timing.tcl
check_one_corner $corner

# Sessions at other loads run side by side, so each writes under a name of its own.
set stem $::env(HANDOFF_DIR)/readback/netlist_$mode.$corner
if {[info exists ::env(HANDOFF_LOAD)]} {
    set stem $stem.load_$::env(HANDOFF_LOAD)
} elseif {$data_point ne "sdc"} {
    set stem $stem.data_$data_point
}
set limit [write_free_clocks $::env(HANDOFF_DIR)/sram_subsystem_${mode}_$corner.sdc $stem.sdc]
puts "readback: netlist $mode $corner transition limit $limit ns"
read_sdc $stem.sdc
sta::set_recovery_removal_checks_enabled 1

# Outputs at another load, for the models' tables, or the whole read-back at
# the constraints' load
if {[info exists ::env(HANDOFF_LOAD)]} {
    set load $::env(HANDOFF_LOAD)
    set_load -pin_load $load [all_outputs]
    time_clock_points $limit 0 $stem.points $stem.figures derated $load
} elseif {$data_point ne "sdc"} {
    read_at_pins $::env(HANDOFF_DIR)/readback/netlist_$mode.$corner.figures
    time_clock_points $limit 1 $stem.points $stem.figures derated sdc
} else {
    set ports [time_clock_points $limit 1 $stem.points $stem.figures derated sdc]
    report_parasitic_annotation
    check_setup -verbose
    puts [format "readback: netlist %s %s worst setup %.4f hold %.4f" $mode $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

    # Slack at every port and, for the model writer, the slew at each input
    # under the constraints' own drivers
    write_port_slacks $stem.ports $ports
    write_input_slews $stem.slews
}
