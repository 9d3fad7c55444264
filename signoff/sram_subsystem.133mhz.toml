# Modes, workload and port budgets of the 133 MHz parts, which the 14-bank
# part with its ECO and the 12-bank part share

# The parallel March at the bench's own period of 7.5 ns gives the activity
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Reset, released in step with hclk
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 3.0]

# Standby handshake to the power controller
[[timing.port]]
name = "sw_idle"
output_ns = [0.0, 3.0]

# Scan ends and test controls, 40% of the period as on the TAP
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# Bus ports while scan shifts, with the functional budgets
[[timing.port]]
name = "cpu_h*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "dma_h*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fuse_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
