# Liberty model of the routed block in one mode at one corner, as the
# timer writes it

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/port_timing.tcl
check_one_corner $corner
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)/model
file mkdir $folder

# Writer's constraints
# A driving cell on the clock port would be counted into every arc, and the
# top counts it again. Each input takes instead the slew that the board's
# driver gives it on the netlist, so that the arcs hold that slew's delays.
set source [open $::env(HANDOFF_DIR)/sram_subsystem_${mode}_$corner.sdc]
set model_sdc $folder/${mode}_$corner.sdc
set model [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $model $line
    }
}
close $source
set slews [open $::env(HANDOFF_DIR)/readback/netlist_$mode.$corner.slews]
puts $model "\n# Slews of the board's drivers"
foreach line [split [string trim [read $slews]] \n] {
    lassign $line port rise fall
    puts $model "set_input_transition -rise $rise \[get_ports {$port}\]"
    puts $model "set_input_transition -fall $fall \[get_ports {$port}\]"
}
close $slews
close $model
read_sdc $model_sdc
# Recovery and removal of hresetn, as sign-off times them
sta::set_recovery_removal_checks_enabled 1

# Model
# The writer ignores set_timing_derate, so its arcs are plain, and
# liberty_model.py moves them onto the derated netlist's figures.
write_timing_model -library_name sram_subsystem_${mode}_$corner -cell_name sram_subsystem $folder/${mode}_$corner.raw.lib

# Die area
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $folder/${mode}_$corner.area w]
puts $file [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
close $file
