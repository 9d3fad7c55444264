# Scan shift, both clocks at 50 ns
set mode shift

# 133 MHz part: functional hclk period and port budgets, in ns
set functional_period 7.5
set ahb_budget 3.4
set register_budget 3.0
set fuse_budget 3.75
set reset_budget 3.0
set idle_budget 3.0

source constraints/sram_subsystem.sdc
