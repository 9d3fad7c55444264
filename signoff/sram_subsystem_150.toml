# 150 MHz speed grade of release 1.3: its function, laid out afresh in the
# footprint of release 1.2
include = ["signoff/sram_subsystem_150.limits.toml", "signoff/sram_subsystem.common.toml"]
design = "build/grade150/design.json"

[vars]
layout = "build/grade150/route/final"

[files]
synth = "build/grade150/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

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

# The part takes release 1.2's place on the chip, so its outline and pins are
# those of release 1.2's final layout, while macros and logic move inside
[frozen]
start = "build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz part drops into the place of the 133 MHz part"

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

# Hand-off views, which make grade150-handoff rebuilds from the grade's layout
[[rebuilt]]
committed = "views/grade150/sram_subsystem.lef"
built = "build/grade150/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/grade150/sram_subsystem_*.lib"
built = "build/grade150/handoff/sram_subsystem_*.lib"
