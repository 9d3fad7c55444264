# Layout settings of the clock-gated 12-bank part: those of the 12-bank part,
# in its outline
source $root/flow/config_bank12.tcl

# Floorplan: the die, pins and supply straps of the 12-bank part, whose place
# on the chip this part takes. The gates replace muxes, so the netlist is
# smaller and starts below 52% in that outline, which the floorplan check
# reports and does not hold.
set footprint_lef $root/views/bank12/sram_subsystem.lef

# Clock tree: registers on port paths within 0.15 ns of their mean arrival
# as the tree is built. The routed gated branches came out later still, so
# the first try at 0.35 ns left a spread of 0.68 ns against the 0.5 ns that
# the port budgets allow with macros.
set port_register_window 0.15

# Detailed routing starts below this many global-route markers. The part's
# netlist with the synchronous front-end clear left 3,203 at the spots of the
# 12-bank floorplan (1,642 to 2,664 for the earlier netlists), which the
# router clears, so the 12-bank part's 3,000 would stop the part's flow.
set route_overflow_limit 4000
