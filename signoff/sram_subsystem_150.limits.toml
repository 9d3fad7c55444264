# SRAM subsystem, 150 MHz speed grade, from its specification

kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 31,000 cells
cells = 62000

[limits]
# 2% of each supply at 1.25 times the peak power of the parallel March
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# hclk at 150 MHz
[[timing.clock]]
name = "hclk"
modes = ["func", "standby"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# tck
[[timing.clock]]
name = "tck"
modes = ["func", "standby", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# AHB data ports, 45% of the hclk period (3.0 ns)
[[timing.port]]
name = "cpu_h*"
modes = ["func", "standby"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "dma_h*"
modes = ["func", "standby"]
input_pct = [0, 45]
output_pct = [0, 45]

# register port, 40% of the hclk period (2.667 ns)
[[timing.port]]
name = "reg_*"
modes = ["func", "standby"]
input_pct = [0, 40]
output_pct = [0, 40]

# fuse link, 50% of the hclk period (3.333 ns)
[[timing.port]]
name = "fuse_*"
modes = ["func", "standby"]
input_pct = [0, 50]
output_pct = [0, 50]

# TAP, 40% of the tck period
[[timing.port]]
name = "tdi"
modes = ["func", "standby", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "tms"
modes = ["func", "standby", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo*"
modes = ["func", "standby", "shift"]
output_pct = [0, 40]

# parallel 10N March on every bank
[[goal]]
figure = "bench_march_cycles"
max = 2600

# read data on hrdata within 5 hclk cycles of the address phase
[[goal]]
figure = "bench_max_uncontended_read_cycles"
max = 5

# the outline and pins of the 133 MHz part
[[goal]]
figure = "die_area_um2"
max = 3.0e6

# setup guard band of 5% of the period at the slow corner
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.333

[[goal]]
figure = "setup_slack_standby_slow_1p08V_125C_ns"
min = 0.333

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.333

# hold guard band at the fast corner
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_standby_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

# power of the parallel March at 150 MHz
[[goal]]
figure = "power_mw"
max = 125.0
