include = "signoff/sram_subsystem.settings.toml"
design = "build/eco1/design.json"

[vars]
layout = "build/eco1/route/final"

# The ECO netlist is compared with the patched RTL, synthesized again
[files]
synth = "build/eco1/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 1.2's routed layout is the start. Only the patch's cells may come
# and go, no start cell moves, and only the ECC log's registers take new
# logic. The logic check names a change by the register that it reaches, so
# the log is listed rather than the patch's cells.
[frozen]
start = "build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "a functional ECO on the routed layout of release 1.2"
except = [
    # the 32 registers of ECC_LOG, whose next state and clock enable change
    "u_control_registers.ecc_log",
    # tie-low of bit 0 of the log, whose input is now the held bit
    "u_control_registers.ecc_log[0]$_DFF_PN0__498",
    # tie-low of bit 1 of the log, likewise
    "u_control_registers.ecc_log[1]$_DFF_PN0__499",
    # tie-high of bit 31 of the log, which a clearing write now resets
    "u_control_registers.ecc_log[31]$_DFF_PN0__2086",
]

# Margins of the layout beyond the limits, as for release 1.2, and the size of
# the patch: at most 1% of release 1.2's 39,563 placed cells
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.375

[[goal]]
figure = "setup_slack_standby_slow_1p08V_125C_ns"
min = 0.375

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.375

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_standby_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 110.8

[[goal]]
figure = "cells_added"
max = 395
