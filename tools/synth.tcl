# Synthesis of sram_subsystem: gatesyn tools/synth.tcl RTL_LIST OUT_DIR [NETLIST]

lassign $argv rtl_list out_dir netlist
if {$netlist eq ""} {
    set netlist $out_dir/sram_subsystem.v
}
file mkdir $out_dir
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Kit views as the layout reads them: slow Liberty with the macro last, and
# the technology LEF, without which the library's wire load model would be
# taken. The macro's Liberty is the kit's own, because the flow platform's
# copy gives A_DOUT a capacitance limit of 6.4e-14 pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/${macro}_slow_1p08V_125C.lib

# Plain flops only, so that the layout swaps every one of them for its scan
# twin. Clock gates come from the RTL alone. Probe, hold and antenna cells are
# not logic.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, with their polarity, so scan and equivalence
# see the RTL's flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {hresetn trstn}

# RTL, listed one file a line from the project's root
set files {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend files $line
    }
}
close $list_file
read_rtl -top sram_subsystem {*}$files

# Nothing crosses the border of the switched region, so every cell in it keeps
# the prefix u_switched. for the fence and the supply
set_keep_hierarchy -in_place switched_region
link_design sram_subsystem

# Instantiated clock gates and clamps stay, even where an enable is constant
set kept [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_and2_1"]
if {[llength $kept]} {
    set_dont_touch $kept
}

# Constraints of the functional mode, of the speed grade where one is named
set constraints constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# The stages guide the equivalence check of the layout's netlists
synthesize -stages $out_dir/stages
write_netlist -flat -paths $netlist

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
