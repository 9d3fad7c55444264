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

# Hand-off views, which make eco1-handoff rebuilds from the ECO layout
[[rebuilt]]
committed = "views/eco1/sram_subsystem.lef"
built = "build/eco1/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/eco1/sram_subsystem_*.lib"
built = "build/eco1/handoff/sram_subsystem_*.lib"

# Mutants of the ECO's ECC log lines, planted in the patched copy
[[fault]]
name = "eco1_held_without_uncorrectable"
build = "python3 tests/cases/eco1_mutant.py held_without_uncorrectable"
fails = "bench"

[[fault]]
name = "eco1_overrun_never_set"
build = "python3 tests/cases/eco1_mutant.py overrun_never_set"
fails = "bench"

[[fault]]
name = "eco1_overrun_always_set"
build = "python3 tests/cases/eco1_mutant.py overrun_always_set"
fails = "bench"

[[fault]]
name = "eco1_overrun_cpu_only"
build = "python3 tests/cases/eco1_mutant.py overrun_cpu_only"
fails = "bench"

[[fault]]
name = "eco1_overrun_dma_only"
build = "python3 tests/cases/eco1_mutant.py overrun_dma_only"
fails = "bench"

[[fault]]
name = "eco1_overrun_without_event"
build = "python3 tests/cases/eco1_mutant.py overrun_without_event"
fails = "bench"

[[fault]]
name = "eco1_held_fields_replaced"
build = "python3 tests/cases/eco1_mutant.py held_fields_replaced"
fails = "bench"

[[fault]]
name = "eco1_held_flags_replaced"
build = "python3 tests/cases/eco1_mutant.py held_flags_replaced"
fails = "bench"

[[fault]]
name = "eco1_clear_ignored"
build = "python3 tests/cases/eco1_mutant.py clear_ignored"
fails = "bench"

[[fault]]
name = "eco1_clear_drops_event"
build = "python3 tests/cases/eco1_mutant.py clear_drops_event"
fails = "bench"

[[fault]]
name = "eco1_clear_keeps_hold"
build = "python3 tests/cases/eco1_mutant.py clear_keeps_hold"
fails = "bench"

[[fault]]
name = "eco1_gate_without_write"
build = "python3 tests/cases/eco1_mutant.py gate_without_write"
fails = "bench"

[[fault]]
name = "eco1_decode_wrong_word"
build = "python3 tests/cases/eco1_mutant.py decode_wrong_word"
fails = "bench"

[[fault]]
name = "eco1_decode_without_write"
build = "python3 tests/cases/eco1_mutant.py decode_without_write"
fails = "bench"
