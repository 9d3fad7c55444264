# Layout settings of the 150 MHz speed grade where they differ from the
# 133 MHz part's, by stage

# Floorplan: the outline, pins and supply straps of release 1.2, whose place
# on the chip this part takes. The die and the pins are read from its
# abstract, and the grid follows from the same core.
set footprint_lef $root/views/sram_subsystem.lef

# Column B stands east of the middle of the switched width, which opens the
# channel east of column A where the always-on wiring climbs to the band
set boundary_gap_share 0.7

# Spare cells: each region starts with its share of 1% of the placed cells,
# in proportion to its logic, and takes more groups until every row point is
# within spare_reach_target of one in a straight line. Release 1.2 placed
# 1.48 cells for each cell of its netlist. Sites are chosen among row points
# spare_sample apart, so a placed cell can stand up to about 14 um beyond its
# nearest point, and the stage stops for a cell farther than
# spare_reach_limit from a group of its own domain. No group stands within
# spare_boundary_clearance of the boundary, where the clamps, the return
# strip and the wires to the band crowd the channel.
set spare_share 0.01
set placed_cell_ratio 1.48
set spare_sample 20.0
set spare_rounds 8
set spare_reach_target 150.0
set spare_reach_limit 170.0
set spare_boundary_clearance 60.0

# Timing targets: setup 5% of the 6.667 ns period at the slow corner
set setup_guard_band 0.333
