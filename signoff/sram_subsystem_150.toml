# 150 MHz speed grade of release 1.3: its function, laid out afresh in the
# footprint of release 1.2
include = "signoff/sram_subsystem_150.settings.toml"
design = "build/grade150/design.json"

[vars]
layout = "build/grade150/route/final"

[files]
synth = "build/grade150/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

# The part takes release 1.2's place on the chip, so its outline and pins are
# those of release 1.2's final layout, while macros and logic move inside
[frozen]
start = "build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz part drops into the place of the 133 MHz part"

# Hand-off views, which make grade150-handoff rebuilds from the grade's layout
[[rebuilt]]
committed = "views/grade150/sram_subsystem.lef"
built = "build/grade150/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/grade150/sram_subsystem_*.lib"
built = "build/grade150/handoff/sram_subsystem_*.lib"
