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
# changes size, and nothing below Metal1 changes.
[frozen]
start = "build/grade150/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
reason = "a metal-only ECO on the routed layout of release 1.4"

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
