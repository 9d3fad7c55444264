# Layout settings by stage

# Floorplan
set starting_utilization 0.52
set macro_halo 10.0
set street_width 120.0
set west_channel 40.0
set boundary_gap_share 0.5
set well_gap 4.8
set clamp_strip_width 10.08

# Grid: TopMetal1 straps of each net repeat every strap_pitch, the VSS
# pattern starting ground_strap_offset from the core's west edge
set strap_pitch 60.0
set ground_strap_offset 20.0
set ground_strap_width 8.0
set always_on_strap_width 5.0
set switched_strap_width 10.0

# Placement. The target holds in each fenced region unless its cells need
# more. The always-on rows are nearly full, so their target is raised to
# about 0.59, and the value acts on the switched cells alone, which fill a
# sixth of their region. At 0.60 they heaped up beside the boundary and
# overflowed the global route there.
set placement_density 0.40

# Strip for the drivers of crossings, east of the boundary; they may fill at
# most this share of it, so that repair finds room beside them
set return_strip_width 20.0
set return_strip_density 0.5

# Timing targets of the layout, in ns: setup at the slow corner and hold at
# the fast corner, as sign-off reads them, in every mode
set setup_guard_band 0.375
set hold_guard_band 0.05

# Routing: signals stay on Metal2 to Metal5, since Metal5 and TopMetal1 carry
# the grid and TopMetal2 belongs to the chip
set signal_layers Metal2-Metal5
