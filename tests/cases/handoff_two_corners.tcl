# Doctored session for check_one_corner in flow/handoff/port_timing.tcl: the
# slow corner's libraries with the fast corner's standard cells beside them

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
source flow/handoff/port_timing.tcl
check_one_corner slow_1p08V_125C
