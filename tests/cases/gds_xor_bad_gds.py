#!/usr/bin/env python3
"""Writes a copy of a GDS with two Activ rectangles added, one inside an allowed
box in the lower left corner of the die and one in the far upper right corner,
writes that allowed box, and prints the line by which scripts/gds_xor.py must
name the far rectangle. Run with a Python that has the klayout module.

Usage: gds_xor_bad_gds.py GDS BAD_GDS BAD_BOXES
"""

import sys

import klayout.db as db

ACTIV = (1, 0)


def bare(layout, top, box):
    """True where the layout has no Activ, so the added rectangle is all difference."""
    shapes = top.begin_shapes_rec_touching(layout.layer(*ACTIV), box.enlarged(1000, 1000))
    return shapes.at_end()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, boxes = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu
    micron = round(1 / dbu)

    allowed = db.Box(die.left + 2 * micron, die.bottom + 2 * micron, die.left + 12 * micron, die.bottom + 12 * micron)
    inside = db.Box(allowed.left + 3 * micron, allowed.bottom + 3 * micron,
                    allowed.left + 5 * micron, allowed.bottom + 4 * micron)
    far = db.Box(die.right - 6 * micron, die.top - 6 * micron, die.right - 4 * micron, die.top - 5 * micron)
    if not bare(layout, top, far):
        sys.exit(f"gds_xor_bad_gds: {source} has Activ near {far}, so the case would not be a clean rectangle")

    layer = layout.layer(*ACTIV)
    top.shapes(layer).insert(inside)
    top.shapes(layer).insert(far)
    layout.write(target)
    with open(boxes, "w") as stream:
        stream.write("%.3f %.3f %.3f %.3f\n" % (allowed.left * dbu, allowed.bottom * dbu,
                                               allowed.right * dbu, allowed.top * dbu))
    print("%d/%d %.3f %.3f %.3f %.3f" % (ACTIV + (far.left * dbu, far.bottom * dbu, far.right * dbu, far.top * dbu)))


if __name__ == "__main__":
    main()
