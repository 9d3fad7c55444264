# Supply taps of the 12-bank outline, printed by scripts/supply_points.py from
# the part's floorplan (make bank12-supply-points compares them). The rule is
# that of the 14-bank parts (SRAM subsystem plan, Power grid and IR drop):
# five taps for VDD over the always-on region, five for VSS across the die and
# four for VDD_SW over the switched region, at the crossings of the chip's
# TopMetal2 straps with the block's TopMetal1 straps.
[power]
sources.VDD = [["TopMetal1", 190.16, 278.0], ["TopMetal1", 550.16, 278.0], ["TopMetal1", 370.16, 566.0], ["TopMetal1", 190.16, 854.0], ["TopMetal1", 550.16, 854.0]]
sources.VSS = [["TopMetal1", 400.16, 298.0], ["TopMetal1", 1900.16, 298.0], ["TopMetal1", 1120.16, 586.0], ["TopMetal1", 400.16, 874.0], ["TopMetal1", 1900.16, 874.0]]
sources.VDD_SW = [["TopMetal1", 1150.16, 278.0], ["TopMetal1", 1870.16, 278.0], ["TopMetal1", 1150.16, 854.0], ["TopMetal1", 1870.16, 854.0]]
