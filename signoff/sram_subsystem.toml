include = "signoff/sram_subsystem.settings.toml"
design = "design.json"

[vars]
layout = "build/route/final"

[files]
synth = "build/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

# Margins of the layout beyond the limits: 5% of the period in setup at the
# slow corner and 0.05 ns in hold at the fast corner in every mode, and power
# at the parallel March at most 5% above release 1.1's 105.5 mW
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

# Hand-off views, which make handoff rebuilds from the final layout
[[rebuilt]]
committed = "views/sram_subsystem.lef"
built = "build/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/sram_subsystem_*.lib"
built = "build/handoff/sram_subsystem_*.lib"
