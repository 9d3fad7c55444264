#!/usr/bin/env python3
"""Writes a copy of a floorplan DEF without the VDD strap under the first VDD tap of a taps file, and prints
the miss that scripts/supply_points.py must report against that file.

    supply_points_bad_def.py DEF TAPS_TOML OUT
"""

import re
import sys
import tomllib


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    layout, taps, out = sys.argv[1:]
    with open(taps, "rb") as stream:
        layer, x, y = tomllib.load(stream)["power"]["sources"]["VDD"][0]
    with open(layout) as stream:
        text = stream.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\n    - VDD ", text.index("\nSPECIALNETS "))
    end = text.index(";", start)
    strap = re.compile(rf"\n\s*NEW {layer} \d+ \+ SHAPE STRIPE \( {round(x * dbu)} -?\d+ \) \( {round(x * dbu)} -?\d+ \)")
    net, removed = strap.subn("", text[start:end])
    if removed == 0:
        sys.exit(f"{layout}: no VDD strap at x = {x} to take out")
    with open(out, "w") as stream:
        stream.write(text[:start] + net + text[end:])
    print(f"VDD tap 1 at {layer} {x} {y} in {taps}, computed")


if __name__ == "__main__":
    main()
