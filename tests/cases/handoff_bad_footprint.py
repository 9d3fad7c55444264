#!/usr/bin/env python3
"""Writes a copy of the abstract with the first signal pin moved 0.48 um along
its edge (pin) or the block 0.48 um wider (outline), and prints the difference
that flow/handoff/footprint.py must report against the committed footprint.

Usage: handoff_bad_footprint.py pin|outline LEF BAD_LEF
"""

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("pin", "outline"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    text = open(source).read()
    if kind == "pin":
        pin = re.search(r"^  PIN (\S+)\n    DIRECTION (?:INPUT|OUTPUT) ;\n    USE SIGNAL ;\n(?:.*\n)*?  END \1\n", text, re.M)
        if not pin:
            sys.exit("handoff_bad_footprint: no signal pin")
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        moved = pin.group(0).replace(rect.group(0), f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;", 1)
        open(target, "w").write(text.replace(pin.group(0), moved, 1))
        print(f"not in the reference: PIN {pin.group(1)} ")
    else:
        size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
        if not size:
            sys.exit("handoff_bad_footprint: no size")
        wider = f"{float(size.group(1)) + 0.48:.3f}"
        open(target, "w").write(text.replace(size.group(0), f"  SIZE {wider} BY {size.group(2)} ;", 1))
        print(f"not in the reference: SIZE {wider} BY {float(size.group(2)):.3f}")


if __name__ == "__main__":
    main()
