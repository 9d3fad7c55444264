# Views of one corner and a final layout, for the report scripts (corner and
# layout_def set by the caller)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_def $layout_def
