# Supply taps of the 14-bank outline, which the 133 MHz and 150 MHz parts
# share. They are the crossings of the chip's TopMetal2 straps (supply at
# y = 298, 606 and 914 um, VSS at y = 318, 626 and 934 um) with the block's
# TopMetal1 straps: five for VDD over the always-on region, five for VSS
# across the die, four for VDD_SW over the switched region. The lists are
# what scripts/supply_points.py prints for the 14-bank floorplan.
[power]
sources.VDD = [["TopMetal1", 190.16, 298.0], ["TopMetal1", 610.16, 298.0], ["TopMetal1", 430.16, 606.0], ["TopMetal1", 190.16, 914.0], ["TopMetal1", 610.16, 914.0]]
sources.VSS = [["TopMetal1", 400.16, 318.0], ["TopMetal1", 2020.16, 318.0], ["TopMetal1", 1240.16, 626.0], ["TopMetal1", 400.16, 934.0], ["TopMetal1", 2020.16, 934.0]]
sources.VDD_SW = [["TopMetal1", 1210.16, 298.0], ["TopMetal1", 1990.16, 298.0], ["TopMetal1", 1210.16, 914.0], ["TopMetal1", 1990.16, 914.0]]
