# Layout settings of the 150 MHz speed grade where they differ from the
# 133 MHz part's, by stage

# Floorplan: the outline, pins and supply straps of release 1.2, whose place
# on the chip this part takes. The die and the pins are read from its
# abstract, and the grid follows from the same core.
set footprint_lef $root/views/sram_subsystem.lef

# Spare cells: about 1% of the placed cells, in groups spread over both
# regions in proportion to their logic. Release 1.2 placed 1.48 cells for
# each cell of its netlist. Sites are chosen among row points spare_sample
# apart, and no group stands within spare_keep_out of the clamp strip or the
# return strip.
set spare_share 0.01
set placed_cell_ratio 1.48
set spare_sample 20.0
set spare_rounds 8
set spare_keep_out 20.0

# Timing targets: setup 5% of the 6.667 ns period at the slow corner
set setup_guard_band 0.333
