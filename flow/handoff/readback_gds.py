"""GDS of the block read back by KLayout"""

import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

TOP = "sram_subsystem"
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# TopMetal2 is GDS layer 134 in the kit's layer properties
# (libs.tech/klayout/tech/sg13g2.lyp), and every datatype of it counts.
TOP_METAL2 = 134

gds, config, lef, layout_def = sys.argv[1:5]
report = sys.argv[5] if len(sys.argv) > 5 else None
misses = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Same file as sign-off's
# Given a sign-off report.json, we compare with the sha256 that the run
# recorded, and stop there.
settings = tomllib.loads(Path(config).read_text())
signoff_gds = re.sub(r"\$(\w+)", lambda name: settings.get("vars", {})[name.group(1)], settings["files"]["gds"])
digest = sha256(gds)
if report:
    reference = json.loads(Path(report).read_text())["inputs"].get(signoff_gds)
    source = f"{report} for {signoff_gds}"
else:
    reference = sha256(signoff_gds)
    source = signoff_gds
if digest != reference:
    misses.append(f"sha256 {digest[:16]} differs from {reference and reference[:16]} of {source}")
print(f"readback: gds sha256 {digest[:16]}, {'equal to' if digest == reference else 'differs from'} that of {source}")
if report:
    if misses:
        sys.exit("readback: gds " + "; ".join(misses))
    sys.exit(0)

layout = db.Layout()
layout.read(gds)
dbu = layout.dbu

# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    misses.append(f"top cells {', '.join(tops)} instead of {TOP} alone")
top = layout.cell(TOP)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", Path(lef).read_text(), re.M)
origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", Path(lef).read_text(), re.M)
lef_box = [-float(origin[1]) if origin else 0.0, -float(origin[2]) if origin else 0.0]
lef_box += [lef_box[0] + float(size[1]), lef_box[1] + float(size[2])]
text = Path(layout_def).read_text()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
die_box = [int(value) / units for value in die.groups()]
if top:
    box = top.bbox()
    gds_box = [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]
    for name, other in (("LEF SIZE", lef_box), ("DEF DIEAREA", die_box)):
        if any(abs(a - b) > dbu / 2 for a, b in zip(gds_box, other)):
            misses.append(f"outline {gds_box} differs from the {name} {other}")
    print("readback: gds top %s, outline (%.3f %.3f) (%.3f %.3f) um" % (TOP, *gds_box))

# Macros
# The expected count is that of the DEF's components, so a macro dropped
# from the merge or placed twice shows.
placed = len(re.findall(rf"^\s*- \S+ {MACRO} ", text, re.M))
macro = layout.cell(MACRO)
if macro is None or macro.is_ghost_cell() or macro.bbox().empty():
    misses.append(f"no geometry for {MACRO}")
    instances = shapes = 0
else:
    shapes = sum(not macro.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
    uses = {}

    def occurrences(index):
        if index not in uses:
            cell = layout.cell(index)
            uses[index] = 1 if cell.name == TOP else sum(
                parent.child_inst().size() * occurrences(parent.parent_cell_index()) for parent in cell.each_parent_inst())
        return uses[index]

    instances = occurrences(macro.cell_index())
    if instances != placed:
        misses.append(f"{instances} instances of {MACRO}, the DEF places {placed}")
print(f"readback: gds {MACRO} {instances} instances (DEF {placed}), shapes on {shapes} layers")

# Layers that belong to the chip
top_metal2 = 0
for layer in layout.layer_indexes():
    if layout.get_info(layer).layer == TOP_METAL2 and top:
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            top_metal2 += 1
            iterator.next()
if top_metal2:
    misses.append(f"{top_metal2} shapes on TopMetal2 ({TOP_METAL2}/*)")
print(f"readback: gds {top_metal2} shapes on TopMetal2, {len(layout.layer_indexes())} layers in all")

if misses:
    sys.exit("readback: gds " + "; ".join(misses))
