# SRAM subsystem, 12-bank part at 133 MHz, from its specification

kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of about 22,000 cells at 12 banks, corrected from
# 31,000 by the first 12-bank synthesis (22,127 cells)
cells = 44000

[limits]
# 2% of each supply at 1.25 times the peak power of the parallel March
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# hclk
[[timing.clock]]
name = "hclk"
modes = ["func", "standby"]
period_ns = 7.5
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

# AHB data ports
[[timing.port]]
name = "cpu_h*"
modes = ["func", "standby"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "dma_h*"
modes = ["func", "standby"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# fuse link
[[timing.port]]
name = "fuse_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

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

# parallel 10N March on every bank, whose time does not change with the bank count
[[goal]]
figure = "bench_march_cycles"
max = 2600

# read data on hrdata within 5 hclk cycles of the address phase
[[goal]]
figure = "bench_max_uncontended_read_cycles"
max = 5

# outline: 52% starting utilization with 12 banks, from 12 macros of
# 596.48 x 118.78 um (850,199 um2 as placed) and 442,091 um2 of scan-inserted
# cells in the 12-bank netlist, a core of 2,228.64 x 1,115.10 um and a die of
# 2,268.96 x 1,152.90 um (2.616 mm2), with one row of rounding
[[goal]]
figure = "die_area_um2"
max = 2.625e6

# setup guard band of 5% of the period at the slow corner
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.375

[[goal]]
figure = "setup_slack_standby_slow_1p08V_125C_ns"
min = 0.375

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.375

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

# power of the parallel March, at most that of the 14-bank part at 133 MHz
[[goal]]
figure = "power_mw"
max = 106.0
