name,figure,value
sram_subsystem,cell_area_um2,563643
sram_subsystem,core_area_um2,2.85127e+06
sram_subsystem,die_area_um2,2.99119e+06
sram_subsystem,hold_slack_ns,0.075233
sram_subsystem,period_ns,7.5
sram_subsystem,power_mw,105.704
sram_subsystem,setup_slack_ns,-0.378613
sram_subsystem,synth_cells,26520
sram_subsystem,wire_length_um,4.03086e+06
