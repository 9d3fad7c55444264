# Layout settings of the 12-bank part at 133 MHz where they differ from the
# 14-bank part's, by stage. The outline, the columns and the grid follow
# from the 12-bank netlist by the same rules.

# Floorplan
set starting_utilization 0.52

# Column A stands against the well gap with the whole always-on channel to
# its west, and the clamp strip runs only where column A's macros are not.
# Every column is turned over so that its top macro faces the band. Halos
# on the back and sides of a macro are one row.
set always_on_column_east 1
set clamp_strip_skips_column 1
set columns_face_band 1
set macro_back_halo 3.78

# Column B takes 65% of the switched gaps to its west. The turned columns
# send column C's read words west along the streets, so the channel between
# B and C carries little, and the one west of B takes the climbing words.
set boundary_gap_share 0.65

# Spare cells: groups stand as a set cover of the rows, so that every row
# point is within spare_reach_target of one along x plus y, as a route
# would run, and each region has at least its share of 1% of the placed
# cells, in proportion to its logic. Sites are chosen among row points
# spare_sample apart, and the stage stops for a cell farther than
# spare_reach_limit from a group of its own domain. No group stands within
# spare_boundary_clearance of the boundary.
set spare_share 0.01
set placed_cell_ratio 1.48
set spare_sample 20.0
set spare_rounds 8
set spare_reach_metric manhattan
set spare_placement cover
set spare_reach_target 180.0
set spare_reach_limit 200.0
set spare_boundary_clearance 60.0

# Port buffers are held against repair, which took the buffer of trstn out
set keep_port_buffers 1

# Detailed routing starts on up to 3,000 global route markers. At 52% the
# global route ends with about 2,000 to 2,700 in the channel west of column
# A and at the west end of its middle street, and the router cleared each
# such route to no violation within five minutes.
set route_overflow_limit 3000

# Routed ECO rounds repair only what the last extraction missed. In the first
# layout three slew misses on one long wire kept the rounds going, and each
# round's repairs cost about 0.1 ns of setup.
set eco_repairs_by_need 1
