#!/usr/bin/env python3
"""Writes a copy of a late timing model with the setup arc of cpu_haddr[0]
0.05 ns shorter at the slowest clock edge of its table only, and prints the
port and clock point that the comparison with the netlist must name. A table
that also runs over the data pin's edge is shortened at the constraints' own
data driver, its first column.

Usage: handoff_fast_model.py LIBERTY BAD_LIBERTY
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    pin = text.index('pin("cpu_haddr[0]")')
    arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\((clock_edge_check|clock_edge_data_check)\) \{'
                     r'[^}]*?values\(([^;]*)\);')
    match = arc.search(text, pin)
    if not match or text.find("pin(", pin + 1) < match.start():
        sys.exit("handoff_fast_model: no setup arc of cpu_haddr[0] over the clock edge")
    rows = list(re.finditer(r'"([^"]*)"', match.group(2)))
    entries = rows[-1].group(1).split(", ")
    column = -1 if match.group(1) == "clock_edge_check" else 0
    entries[column] = f"{float(entries[column]) - 0.05:.6f}"
    start = match.start(2) + rows[-1].start(1)
    end = match.start(2) + rows[-1].end(1)
    open(target, "w").write(text[:start] + ", ".join(entries) + text[end:])
    print("cpu_haddr[0] setup rise at limit, load sdc")


if __name__ == "__main__":
    main()
