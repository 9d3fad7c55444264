# Views, design and constraints for every layout stage. The views are the
# kit's as its flow platform ships them, which sign-off reads too.

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
set results $root/build/flow
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
file mkdir $results

# Settings by stage, and those of a speed grade or of a part of another
# size where they differ
source $root/flow/config.tcl
set grade_suffix ""
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    set grade_suffix _$::env(SPEED_GRADE)
    source $root/flow/config$grade_suffix.tcl
}
if {[info exists ::env(LAYOUT_PART)] && $::env(LAYOUT_PART) ne ""} {
    source $root/flow/config_$::env(LAYOUT_PART).tcl
}
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

source $root/flow/lib/domains.tcl
source $root/flow/lib/scan.tcl

# Corners
if {![info exists corners]} {
    set corners {slow fast}
}
# The macro's Liberty is the kit's own: the platform's copy differs only in a
# capacitance limit on A_DOUT of 6.4e-14 pF, which no load meets.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {
    slow {$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/${macro}_slow_1p08V_125C.lib}
    fast {$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/${macro}_fast_1p32V_m55C.lib}
}
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $libraries $corner] {
        read_liberty -corner $corner [subst $library]
    }
}

# Design, from the netlist or from the last stage
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$macro.lef
    set netlist $root/build/synth/sram_subsystem.v
    if {[info exists ::env(SYNTH_NETLIST_FILES)]} {
        set netlist $::env(SYNTH_NETLIST_FILES)
    }
    read_verilog $netlist
    link_design sram_subsystem
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints: functional mode unless a check names another, with scan_en
# left free unless a report asks for sign-off's case analysis
if {![info exists test_inputs_held]} {
    set ::env(TEST_INPUTS_FREE) 1
}
if {![info exists constraint_mode]} {
    set constraint_mode func
}
set constraint_file $root/constraints/$constraint_mode$grade_suffix.sdc
if {![info exists ::env(LAYOUT_PART)] || $::env(LAYOUT_PART) eq ""} {
    set ::env(TRSTN_AS_RELEASED) 1
}
read_sdc $constraint_file

# Wires; the routing layers need the tracks that the floorplan makes
source $platform/setRC.tcl
if {[info exists start_db]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Cells that repair may not choose
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
