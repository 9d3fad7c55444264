# ECO 2 of the 150 MHz part: the overrun interrupt and ID revision 0x02, made
# from spare cells in the metal layers alone
include = "signoff/sram_subsystem_150.settings.toml"
design = "build/eco2/design.json"

[vars]
layout = "build/eco2/route/final"

# The ECO netlist is compared with the patched RTL, synthesized again
[files]
synth = "build/eco2/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

# The grade's routed layout is the start. No cell comes, goes, moves or
# changes size, and nothing below Metal1 changes. The logic check names a
# change by the register that it reaches, and the tree check by the cell.
[frozen]
start = "build/grade150/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
reason = "a metal-only ECO on the routed layout of release 1.4"
except = [
    # spare flops that now hold IRQ_STATUS[9] and IRQ_ENABLE[9], and the
    # spare buffers that clock them as leaves of the always-on tree
    "spare_14_flop",
    "spare_8_flop",
    "spare_14_buf",
    "spare_8_buf",
    # reg_irq, which also follows the new bit
    "u_control_registers.irq",
    # read data bits 0 and 1 (ID revision 0x02) and bit 9 (the new bits)
    "u_reg_port.hrdata[0]",
    "u_reg_port.hrdata[1]",
    "u_reg_port.hrdata[9]",
    # scan chain 2, which ends on the two new flops
    "scan_out[2]",
]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Hand-off views, which make eco2-handoff rebuilds from the ECO layout
[[rebuilt]]
committed = "views/eco2/sram_subsystem.lef"
built = "build/eco2/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/eco2/sram_subsystem_*.lib"
built = "build/eco2/handoff/sram_subsystem_*.lib"

# Mutants of the ECO's overrun interrupt lines, planted in the patched copy
[[fault]]
name = "eco2_overrun_never_set"
build = "python3 tests/cases/eco2_mutant.py overrun_never_set"
fails = "bench"

[[fault]]
name = "eco2_overrun_while_set"
build = "python3 tests/cases/eco2_mutant.py overrun_while_set"
fails = "bench"

[[fault]]
name = "eco2_overrun_any_log_edge"
build = "python3 tests/cases/eco2_mutant.py overrun_any_log_edge"
fails = "bench"

[[fault]]
name = "eco2_overrun_without_hold"
build = "python3 tests/cases/eco2_mutant.py overrun_without_hold"
fails = "bench"

[[fault]]
name = "eco2_overrun_over_clear"
build = "python3 tests/cases/eco2_mutant.py overrun_over_clear"
fails = "bench"

[[fault]]
name = "eco2_overrun_level"
build = "python3 tests/cases/eco2_mutant.py overrun_level"
fails = "bench"

[[fault]]
name = "eco2_overrun_one_edge_late"
build = "python3 tests/cases/eco2_mutant.py overrun_one_edge_late"
fails = "bench"

[[fault]]
name = "eco2_overrun_not_cleared"
build = "python3 tests/cases/eco2_mutant.py overrun_not_cleared"
fails = "bench"

[[fault]]
name = "eco2_overrun_cleared_by_any_write"
build = "python3 tests/cases/eco2_mutant.py overrun_cleared_by_any_write"
fails = "bench"

[[fault]]
name = "eco2_overrun_lost_at_clear"
build = "python3 tests/cases/eco2_mutant.py overrun_lost_at_clear"
fails = "bench"

[[fault]]
name = "eco2_clear_wins"
build = "python3 tests/cases/eco2_mutant.py clear_wins"
fails = "bench"

[[fault]]
name = "eco2_enable_not_written"
build = "python3 tests/cases/eco2_mutant.py enable_not_written"
fails = "bench"

[[fault]]
name = "eco2_irq_without_overrun"
build = "python3 tests/cases/eco2_mutant.py irq_without_overrun"
fails = "bench"

[[fault]]
name = "eco2_status_read_without_overrun"
build = "python3 tests/cases/eco2_mutant.py status_read_without_overrun"
fails = "bench"

[[fault]]
name = "eco2_enable_read_without_overrun"
build = "python3 tests/cases/eco2_mutant.py enable_read_without_overrun"
fails = "bench"

[[fault]]
name = "eco2_id_revision_01"
build = "python3 tests/cases/eco2_mutant.py id_revision_01"
fails = "bench"

[[fault]]
name = "eco2_gate_without_write"
build = "python3 tests/cases/eco2_mutant.py gate_without_write"
fails = "bench"
