# Functional mode, 150 MHz speed grade
set mode func

# 150 MHz grade: functional hclk period, and each port budget as the share
# of it that the chip gives the 133 MHz part. hresetn and sw_idle keep the
# 40% (3.0 ns of 7.5 ns) that they have there. Each budget is rounded up to
# the picosecond, so that it is never below its share.
set functional_period 6.667
set ahb_budget [expr {ceil(450.0 * $functional_period) / 1000.0}]
set register_budget [expr {ceil(400.0 * $functional_period) / 1000.0}]
set fuse_budget [expr {ceil(500.0 * $functional_period) / 1000.0}]
set reset_budget [expr {ceil(400.0 * $functional_period) / 1000.0}]
set idle_budget [expr {ceil(400.0 * $functional_period) / 1000.0}]

source constraints/sram_subsystem.sdc
