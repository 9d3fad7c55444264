#!/usr/bin/env python3
"""Writes a copy of a late timing model with the setup arc of cpu_haddr[0]
0.05 ns shorter at the slowest clock edge of its table only, and prints the
port and clock point that the comparison with the netlist must name.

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
    arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(clock_edge_check\) \{\s*'
                     r'index_1\("[^"]*"\);\s*values\("[^"]*, ([-\d.]+)"\)')
    match = arc.search(text, pin)
    if not match or text.find("pin(", pin + 1) < match.start():
        sys.exit("handoff_fast_model: no setup arc of cpu_haddr[0] over the clock edge")
    faster = f"{float(match.group(1)) - 0.05:.6f}"
    start, end = match.span(1)
    open(target, "w").write(text[:start] + faster + text[end:])
    print("cpu_haddr[0] setup rise at limit, load sdc")


if __name__ == "__main__":
    main()
