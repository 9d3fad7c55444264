# Liberty model of one mode and corner read back by the timer, on a top of
# its own under the hand-off constraints at each clock point: the writer's
# plain model, or the early and late models

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_MODEL_STAGE)
set folder $::env(HANDOFF_DIR)/readback
# Sessions at other loads run side by side, so each writes its files under a name of its own.
set suffix [expr {[info exists ::env(HANDOFF_LOAD)] ? ".load_$::env(HANDOFF_LOAD)" : ""}]
if {$suffix eq "" && [info exists ::env(HANDOFF_DATA_POINT)] && $::env(HANDOFF_DATA_POINT) ne ""} {
    set suffix .data_$::env(HANDOFF_DATA_POINT)
}
set top_name model_top_${stage}_${mode}_$corner[string map {.load _load .data _data} $suffix]
if {$stage eq "plain"} {
    set library sram_subsystem_${mode}_$corner
    read_liberty $::env(HANDOFF_DIR)/model/${mode}_$corner.raw.lib
} else {
    set library sram_subsystem_${mode}_${corner}_late
    set model $::env(HANDOFF_DIR)/sram_subsystem_${mode}_$corner
    read_liberty -max ${model}_late.lib
    read_liberty -min ${model}_early.lib
}
set constraints $::env(HANDOFF_DIR)/sram_subsystem_${mode}_$corner.sdc
# The board's driving cell of the constraints
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
source [file dirname [info script]]/port_timing.tcl
check_one_corner $corner
set cell [lindex [get_lib_cells $library/sram_subsystem] 0]
set pins [get_lib_pins -of_objects $cell]
set counts {}
foreach pin $pins {
    if {![$pin is_bus]} {
        dict incr counts [get_property $pin direction]
    }
}
puts "readback: model $stage $mode $corner area [get_property $cell area] um2, pins $counts"

# Top that holds the block alone, with the block's own port names
set directions {}
set bits {}
foreach pin $pins {
    set name [get_name $pin]
    if {[$pin is_bus]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set name $base
        dict lappend bits $name $bit
    }
    dict set directions $name [get_property $pin direction]
}
set top [open $folder/$top_name.v w]
puts $top "module model_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $top "  $direction $range$name;"
}
puts $top "  sram_subsystem u_block ([join [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $folder/$top_name.v
link_design model_top

# The block's inner pins are not in the model.
set limit [write_free_clocks $constraints $folder/$top_name.sdc *get_pins*]
read_sdc $folder/$top_name.sdc
# The model holds its own derates, so the top's derates stay off its arcs.
set_timing_derate -early 1.0 [get_cells u_block]
set_timing_derate -late 1.0 [get_cells u_block]
# Another load on the outputs, set before the first timing
if {[info exists ::env(HANDOFF_LOAD)]} {
    set load $::env(HANDOFF_LOAD)
    set_load -pin_load $load [all_outputs]
} else {
    set load sdc
}
sta::set_recovery_removal_checks_enabled 1
check_setup -verbose

# Inputs are timed at the constraints' load only, since their arcs do not
# depend on the load.
set inputs [expr {$load eq "sdc"}]
if {$stage eq "plain"} {
    set stem $::env(HANDOFF_DIR)/model/${mode}_$corner.plain$suffix
    time_clock_points $limit $inputs $stem.points $stem.figures plain $load
} else {
    set stem $folder/model_$mode.$corner$suffix
    set ports [time_clock_points $limit $inputs $stem.points $stem.figures final $load]
    if {$inputs && $data_point eq "sdc"} {
        write_port_slacks $stem.ports $ports
    }
}
