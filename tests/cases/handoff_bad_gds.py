#!/usr/bin/env python3
"""Writes a copy of the block's GDS with one TopMetal2 rectangle in the top
cell, and prints the miss that flow/handoff/readback_gds.py must report for it.
Run with a Python that has the klayout module.

Usage: handoff_bad_gds.py GDS BAD_GDS
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    box = top.bbox()
    # TopMetal2 drawing is 134/0 in the kit's layer properties
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.Box(box.center().x, box.center().y, box.center().x + 10000, box.center().y + 10000))
    layout.write(target)
    print("1 shapes on TopMetal2")


if __name__ == "__main__":
    main()
