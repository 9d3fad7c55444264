# GDS of the final DEF with the kit's cell and macro layouts, for KLayout:
# klayout -b -r flow/lib/merge_gds.py -rd def=DEF -rd out=GDS -rd tech=LYT
#   -rd lefs="LEF ..." -rd layouts="GDS ..."

import os
import sys

import pya

# Metal layers that carry pins, as GDS layer numbers, and the datatypes of
# their drawn shapes and of pins
METALS = (8, 10, 30, 50, 67, 126, 134)
DRAWN = 0
PIN = 2

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# Every path is given whole, since the technology's own paths count from the
# DEF's folder and a missing LEF costs the vias with only a warning
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(tech), os.path.basename(config.map_file))
config.macro_layout_files = layouts.split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Every cell that the DEF places must come from a layout file. Deeper cells
# are the kit's own, and some of the SRAM's are empty there.
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")]
if empty:
    print("merge_gds: no layout for " + " ".join(sorted(empty)))
    sys.exit(1)

# The deck and the extraction read metal from the drawn datatype. Pin shapes
# of the top cell that no drawn metal covers are copied there.
copied = 0
for number in METALS:
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWN)
    bare = pya.Region(top.shapes(pins)) - pya.Region(top.shapes(drawn))
    top.shapes(drawn).insert(bare)
    copied += bare.count()
print("merge_gds: %d pin shapes copied to the drawn metal" % copied)

# No date stamp in the library and structure headers, so that one layout
# always gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("merge_gds: wrote %s with top cell %s and %d cells" % (out, top.name, layout.cells()))
