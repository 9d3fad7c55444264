#!/usr/bin/env python3
"""Writes a copy of the abstract or of the antenna table in which the first
input pin has lost its antenna value, and prints the miss that the read-back
(lef) or the abstract step (table) must report for it.

Usage: handoff_bad_antenna.py lef|table SOURCE TARGET
"""

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "table"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    text = open(source).read()
    if kind == "lef":
        pin = re.search(r"^  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n(?:    ANTENNADIFFAREA .*\n)?"
                        r"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA [1-9].*\n", text, re.M)
        cut = pin.group(0).replace(re.search(r"      ANTENNAGATEAREA .*\n", pin.group(0)).group(0), "")
        open(target, "w").write(text.replace(pin.group(0), cut, 1))
        print(f"lef antenna value missing on 1 pins: {pin.group(1)}")
    else:
        row = re.search(r"^(\S+)\tINPUT\t(\S+)\t(\S+)\t(\S+)\t([1-9]\d*)\t", text, re.M)
        zeroed = f"{row.group(1)}\tINPUT\t{row.group(2)}\t0.00000\t0.00000\t{row.group(5)}\t"
        open(target, "w").write(text.replace(row.group(0), zeroed, 1))
        print(f"no antenna value for {row.group(1)}")


if __name__ == "__main__":
    main()
