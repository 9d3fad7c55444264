#!/usr/bin/env python3
"""Writes a copy of the taps file with the first VDD tap moved between two
straps, or with no VDD taps at all (--empty), and prints the miss that
flow/handoff/supply_pins.py must report for it.

Usage: handoff_bad_taps.py [--empty] TAPS BAD_TAPS
"""

import re
import sys


def main():
    arguments = sys.argv[1:]
    empty = arguments[:1] == ["--empty"]
    if empty:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    source, target = arguments
    text = open(source).read()
    if empty:
        line = re.search(r"^sources\.VDD = \[.*\]$", text, re.M)
        open(target, "w").write(text.replace(line.group(0), "sources.VDD = []", 1))
        print("no taps given for VDD")
        return
    line = re.search(r'^sources\.VDD = \[\["(\w+)", ([\d.]+), ([\d.]+)\]', text, re.M)
    x = float(line.group(2)) + 30.0
    y = float(line.group(3))
    moved = line.group(0).replace(line.group(2), f"{x:.2f}", 1)
    open(target, "w").write(text.replace(line.group(0), moved, 1))
    print(f"VDD at {x:.2f} {y}")


if __name__ == "__main__":
    main()
