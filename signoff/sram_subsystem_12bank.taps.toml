# Supply taps of the 12-bank outline, printed by scripts/supply_points.py from
# the part's floorplan (make bank12-supply-points compares them). The rule is
# that of the 14-bank parts (SRAM subsystem plan, Power grid and IR drop):
# five taps for VDD over the always-on region, five for VSS across the die and
# four for VDD_SW over the switched region, at the crossings of the chip's
# TopMetal2 straps with the block's TopMetal1 straps.
[power]
sources.VDD = [["TopMetal1", 190.16, 286.0], ["TopMetal1", 610.16, 286.0], ["TopMetal1", 430.16, 582.0], ["TopMetal1", 190.16, 882.0], ["TopMetal1", 610.16, 882.0]]
sources.VSS = [["TopMetal1", 400.16, 306.0], ["TopMetal1", 1960.16, 306.0], ["TopMetal1", 1180.16, 602.0], ["TopMetal1", 400.16, 902.0], ["TopMetal1", 1960.16, 902.0]]
sources.VDD_SW = [["TopMetal1", 1150.16, 286.0], ["TopMetal1", 1930.16, 286.0], ["TopMetal1", 1150.16, 882.0], ["TopMetal1", 1930.16, 882.0]]
