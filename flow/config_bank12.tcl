# Layout settings of the 12-bank part at 133 MHz where they differ from the
# 14-bank part's, by stage. The outline, the columns and the grid follow
# from the 12-bank netlist by the same rules.

# Spare cells, as in the 150 MHz part: each region starts with its share of
# 1% of the placed cells, in proportion to its logic, and takes more groups
# until every row point is within spare_reach_target of one in a straight
# line. Sites are chosen among row points spare_sample apart, and the stage
# stops for a cell farther than spare_reach_limit from a group of its own
# domain. No group stands within spare_boundary_clearance of the boundary.
set spare_share 0.01
set placed_cell_ratio 1.48
set spare_sample 20.0
set spare_rounds 8
set spare_reach_target 150.0
set spare_reach_limit 170.0
set spare_boundary_clearance 60.0
