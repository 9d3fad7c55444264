# Netlist of a layout DEF for gate-level simulation

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
