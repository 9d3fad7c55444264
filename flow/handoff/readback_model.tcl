# Liberty model of one mode and corner read back by the timer, on a top of
# its own under the hand-off constraints: the writer's plain model, or the
# early and late models

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_MODEL_STAGE)
set folder $::env(HANDOFF_DIR)/readback
# Sessions at other loads run side by side, so each writes its top files under a name of its own.
set top_name model_top_${stage}_${mode}_$corner[expr {[info exists ::env(HANDOFF_LOAD)] ? "_load_$::env(HANDOFF_LOAD)" : ""}]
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
set source [open $constraints]
set sdc [open $folder/$top_name.sdc w]
foreach line [split [read $source] \n] {
    if {![string match {*get_pins*} $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $folder/$top_name.sdc
# The model holds its own derates, so the top's derates stay off its arcs.
set_timing_derate -early 1.0 [get_cells u_block]
set_timing_derate -late 1.0 [get_cells u_block]
# Another load on the outputs, set before the first timing
if {[info exists ::env(HANDOFF_LOAD)]} {
    set_load -pin_load $::env(HANDOFF_LOAD) [all_outputs]
}
sta::set_recovery_removal_checks_enabled 1
check_setup -verbose

source [file dirname [info script]]/port_timing.tcl
if {$stage eq "plain"} {
    # The plain model's figures of each arc, at the constraints' load or another
    set figures $::env(HANDOFF_DIR)/model/${mode}_$corner.plain
    if {[info exists ::env(HANDOFF_LOAD)]} {
        write_arc_figures plain $figures.load_$::env(HANDOFF_LOAD).figures $::env(HANDOFF_LOAD) 0
    } else {
        write_arc_figures plain $figures.figures sdc 1
    }
} else {
    # Slack at every port
    write_port_slacks $folder/model_$mode.$corner.ports
}
