# Layout settings of the 12-bank part at 133 MHz where they differ from the
# 14-bank part's, by stage. The outline, the columns and the grid follow
# from the 12-bank netlist by the same rules.

# Floorplan. At 52% the always-on rows came to 70% at placement, so the core
# grows with its aspect kept until they are under 65%.
set starting_utilization 0.49

# Column A stands against the clamp strip with the whole always-on channel
# to its west, and every column is turned over so that its top macro faces
# the band. Halos on the back and sides of a macro are one row.
set always_on_column_east 1
set columns_face_band 1
set macro_back_halo 3.78

# Spare cells: each region starts with its share of 1% of the placed cells,
# in proportion to its logic, and takes more groups until every row point is
# within spare_reach_target of one along x plus y, as a route would run.
# Within 150 um that took 60 always-on groups, two points of the rows, so
# the reach is 180 um.
# Sites are chosen among row points spare_sample apart, and the stage stops
# for a cell farther than spare_reach_limit from a group of its own domain.
# No group stands within spare_boundary_clearance of the boundary.
set spare_share 0.01
set placed_cell_ratio 1.48
set spare_sample 20.0
set spare_rounds 8
set spare_reach_metric manhattan
set spare_reach_target 180.0
set spare_reach_limit 200.0
set spare_boundary_clearance 60.0

# Routed ECO rounds repair only what the last extraction missed. In the first
# layout three slew misses on one long wire kept the rounds going, and each
# round's repairs cost about 0.1 ns of setup.
set eco_repairs_by_need 1
