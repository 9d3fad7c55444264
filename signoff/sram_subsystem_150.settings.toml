# Settings of the 150 MHz part, which its grade and ECO 2 share
include = [
    "signoff/sram_subsystem_150.limits.toml",
    "signoff/sram_subsystem.common.toml",
    "signoff/sram_subsystem.crossings.toml",
    "signoff/sram_subsystem.taps.toml",
]

# The parallel March, run with hclk at the grade's period
[power]
workload = "test=workload +period_ns=6.667"

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/standby_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_150.sdc"]

# Reset, released in step with hclk, and the standby handshake to the power
# controller: the 40% of the period that the chip gives them at 133 MHz
# (3.0 ns of 7.5 ns), as a time in every mode, since the chip's reset and
# power controllers keep the functional clock while scan shifts
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 2.667]

[[timing.port]]
name = "sw_idle"
output_ns = [0.0, 2.667]

# Scan ends and test controls, 40% of the period as on the TAP
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# Bus ports while scan shifts keep the grade's functional budgets, since the
# chip drives them from the same registers
[[timing.port]]
name = "cpu_h*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dma_h*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.667]
output_ns = [0.0, 2.667]

[[timing.port]]
name = "fuse_*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
