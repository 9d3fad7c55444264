name,figure,value
sram_subsystem,bench_march_cycles,2586
sram_subsystem,bench_tested_bank_read_max_cycles,22
sram_subsystem,bench_transparent_read_max_cycles,15
sram_subsystem,bench_uncontended_read_cycles,5
sram_subsystem,cell_area_um2,594163
sram_subsystem,core_area_um2,2.85414e+06
sram_subsystem,die_area_um2,2.99414e+06
sram_subsystem,excepted_endpoints,2730
sram_subsystem,exceptions,14
sram_subsystem,hold_slack_ns,0.068594
sram_subsystem,max_delays_ns,155
sram_subsystem,period_ns,7.5
sram_subsystem,power_mw,105.971
sram_subsystem,setup_slack_ns,0.77203
sram_subsystem,synth_cells,26581
sram_subsystem,timed_endpoints,33253
sram_subsystem,wire_length_um,3.84937e+06
sram_subsystem_12bank,bench_march_cycles,2584
sram_subsystem_12bank,bench_tested_bank_read_max_cycles,22
sram_subsystem_12bank,bench_transparent_read_max_cycles,14
sram_subsystem_12bank,bench_uncontended_read_cycles,5
sram_subsystem_12bank,cell_area_um2,551960
sram_subsystem_12bank,core_area_um2,2.48516e+06
sram_subsystem_12bank,die_area_um2,2.61588e+06
sram_subsystem_12bank,excepted_endpoints,2550
sram_subsystem_12bank,exceptions,14
sram_subsystem_12bank,hold_slack_ns,0.069717
sram_subsystem_12bank,max_delays_ns,155
sram_subsystem_12bank,period_ns,7.5
sram_subsystem_12bank,power_mw,95.1135
sram_subsystem_12bank,setup_slack_ns,0.540838
sram_subsystem_12bank,synth_cells,23702
sram_subsystem_12bank,timed_endpoints,30497
sram_subsystem_12bank,wire_length_um,3.47569e+06
sram_subsystem_12bank_gated,bench_march_cycles,2584
sram_subsystem_12bank_gated,bench_tested_bank_read_max_cycles,22
sram_subsystem_12bank_gated,bench_transparent_read_max_cycles,14
sram_subsystem_12bank_gated,bench_uncontended_read_cycles,5
sram_subsystem_12bank_gated,cell_area_um2,552779
sram_subsystem_12bank_gated,core_area_um2,2.48516e+06
sram_subsystem_12bank_gated,die_area_um2,2.61588e+06
sram_subsystem_12bank_gated,excepted_endpoints,1950
sram_subsystem_12bank_gated,exceptions,14
sram_subsystem_12bank_gated,hold_slack_ns,0.089901
sram_subsystem_12bank_gated,max_delays_ns,155
sram_subsystem_12bank_gated,period_ns,7.5
sram_subsystem_12bank_gated,power_mw,81.8906
sram_subsystem_12bank_gated,setup_slack_ns,0.569108
sram_subsystem_12bank_gated,synth_cells,22090
sram_subsystem_12bank_gated,timed_endpoints,30156
sram_subsystem_12bank_gated,wire_length_um,3.42731e+06
sram_subsystem_150,bench_march_cycles,2586
sram_subsystem_150,bench_tested_bank_read_max_cycles,22
sram_subsystem_150,bench_transparent_read_max_cycles,15
sram_subsystem_150,bench_uncontended_read_cycles,5
sram_subsystem_150,cell_area_um2,625984
sram_subsystem_150,core_area_um2,2.85414e+06
sram_subsystem_150,die_area_um2,2.99414e+06
sram_subsystem_150,excepted_endpoints,2738
sram_subsystem_150,exceptions,14
sram_subsystem_150,hold_slack_ns,0.101294
sram_subsystem_150,max_delays_ns,153.334
sram_subsystem_150,period_ns,6.667
sram_subsystem_150,power_mw,118.971
sram_subsystem_150,setup_slack_ns,0.383262
sram_subsystem_150,synth_cells,26894
sram_subsystem_150,timed_endpoints,33265
sram_subsystem_150,wire_length_um,3.92533e+06
sram_subsystem_150_eco2,bench_march_cycles,2586
sram_subsystem_150_eco2,bench_tested_bank_read_max_cycles,22
sram_subsystem_150_eco2,bench_transparent_read_max_cycles,15
sram_subsystem_150_eco2,bench_uncontended_read_cycles,5
sram_subsystem_150_eco2,cell_area_um2,625984
sram_subsystem_150_eco2,core_area_um2,2.85414e+06
sram_subsystem_150_eco2,die_area_um2,2.99414e+06
sram_subsystem_150_eco2,excepted_endpoints,2742
sram_subsystem_150_eco2,exceptions,14
sram_subsystem_150_eco2,hold_slack_ns,0.102298
sram_subsystem_150_eco2,max_delays_ns,153.334
sram_subsystem_150_eco2,period_ns,6.667
sram_subsystem_150_eco2,power_mw,119.02
sram_subsystem_150_eco2,setup_slack_ns,0.377334
sram_subsystem_150_eco2,synth_cells,26929
sram_subsystem_150_eco2,timed_endpoints,33283
sram_subsystem_150_eco2,wire_length_um,3.93071e+06
sram_subsystem_eco1,bench_march_cycles,2586
sram_subsystem_eco1,bench_tested_bank_read_max_cycles,22
sram_subsystem_eco1,bench_transparent_read_max_cycles,15
sram_subsystem_eco1,bench_uncontended_read_cycles,5
sram_subsystem_eco1,cell_area_um2,594940
sram_subsystem_eco1,core_area_um2,2.85414e+06
sram_subsystem_eco1,die_area_um2,2.99414e+06
sram_subsystem_eco1,excepted_endpoints,2738
sram_subsystem_eco1,exceptions,14
sram_subsystem_eco1,hold_slack_ns,0.068594
sram_subsystem_eco1,max_delays_ns,155
sram_subsystem_eco1,period_ns,7.5
sram_subsystem_eco1,power_mw,105.556
sram_subsystem_eco1,setup_slack_ns,0.77041
sram_subsystem_eco1,synth_cells,26766
sram_subsystem_eco1,timed_endpoints,33265
sram_subsystem_eco1,wire_length_um,3.8547e+06
