#!/usr/bin/env python3
"""Writes a copy of a late timing model over the data edge with one input arc
changed, and prints the port and point that the comparison with the netlist
must name:

  data       the setup arc of cpu_haddr[0] 0.05 ns shorter at the constraints'
             clock driver and the second slowest data edge (sg13g2_buf_1) only
  assertion  the assertion arc of trstn 0.05 ns shorter at every point
  missing    the assertion arc of trstn left out

Usage: handoff_fast_input_model.py data|assertion|missing LIBERTY BAD_LIBERTY
"""

import re
import sys

TABLE = r'\((clock_edge_data_check)\) \{[^}]*?values\(([^;]*)\);'


def arc(text, pin, pattern):
    start = text.index(f'pin("{pin}")')
    match = re.compile(pattern).search(text, start)
    if not match or text.find("pin(", start + 1) < match.start():
        sys.exit(f"handoff_fast_input_model: no such arc of {pin} over the clock and data edges")
    return match


def shorten(text, match, row, column):
    rows = list(re.finditer(r'"([^"]*)"', match.group(3)))
    offset = match.start(3)
    for index in ([row] if row is not None else range(len(rows)))[::-1]:
        entries = rows[index].group(1).split(", ")
        for position in [column] if column is not None else range(len(entries)):
            entries[position] = f"{float(entries[position]) - 0.05:.6f}"
        text = text[:offset + rows[index].start(1)] + ", ".join(entries) + text[offset + rows[index].end(1):]
    return text


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("data", "assertion", "missing"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    text = open(source).read()
    if kind == "data":
        match = arc(text, "cpu_haddr[0]", r'(timing_type : setup_rising;)\s*rise_constraint' + TABLE)
        text = shorten(text, match, 0, -2)
        print("cpu_haddr[0] setup rise at sg13g2_buf_4/sg13g2_buf_1, load sdc")
    else:
        match = arc(text, "trstn", r'(timing_type : recovery_rising;)\s*fall_constraint' + TABLE)
        if kind == "assertion":
            text = shorten(text, match, None, None)
            print("trstn setup fall at sg13g2_buf_4, load sdc")
        else:
            group = text.rindex("timing() {", 0, match.start())
            end = text.index("\n      }\n", match.end()) + len("\n      }\n")
            text = text[:text.rindex("\n", 0, group) + 1] + text[end:]
            print("trstn setup fall at sg13g2_buf_4, load sdc: model none")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
