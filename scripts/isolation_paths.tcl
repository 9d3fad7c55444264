# Longest paths from iso_en through the clamps on a final layout, slow corner
#
# The ports trust a switched word only if the alive sample at E4 sees every
# clamp that closed before E3, so the spread of the clamp enable at the port
# registers must stay under one cycle. The sign-off times these paths only
# against their one-period bound, so we list the longest ones and the alive
# samples for the plan.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
set_thread_count $::env(NUM_CORES)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_def $::env(ISOLATION_DEF)
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(ISOLATION_SPEF)
set_timing_derate -late 1.05

# Longest endpoints, and the alive samples
report_checks -from [get_ports iso_en] -path_delay max -format end -group_path_count 5 -endpoint_path_count 1
report_checks -from [get_ports iso_en] -path_delay max -format full
set samples [get_pins -hierarchical *alive_sample*/D]
if {[llength $samples] != 2} {
    puts "isolation paths: FAIL, [llength $samples] alive sample pins, expected 2"
    exit 1
}
report_checks -from [get_ports iso_en] -to $samples -path_delay max -format end -group_path_count 2
