# Functional mode, 150 MHz speed grade
set mode func

# 150 MHz grade: functional hclk period, and the port budgets as the same
# shares of it that the chip gives the 133 MHz part. hresetn and sw_idle take
# the register port's 40%, since the chip's reset and power controllers sit
# beside the register master and keep their share of the cycle.
set functional_period 6.667
set ahb_budget [expr {0.45 * $functional_period}]
set register_budget [expr {0.40 * $functional_period}]
set fuse_budget [expr {0.50 * $functional_period}]
set reset_budget [expr {0.40 * $functional_period}]
set idle_budget [expr {0.40 * $functional_period}]

source constraints/sram_subsystem.sdc
