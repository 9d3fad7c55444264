#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one floorplan fault, and prints the miss
that scripts/check_floorplan.py must report for it.

Usage: check_floorplan_bad_def.py CASE PLACED_DEF BAD_DEF
Cases: mirrored_macro (the lower macro of a pair turned to R0, so that both
face the same way), cell_in_keep_out (a standard cell moved into the keep-out
below a macro).
"""

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("mirrored_macro", "cell_in_keep_out"):
        sys.exit(__doc__)
    case, source, target = sys.argv[1:]
    text = open(source).read()
    macro = re.search(r"^    - (\S+) RM_IHPSG13_1P_256x48_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) FS .*$", text, re.M)
    name = macro.group(1).replace("\\", "")
    if case == "mirrored_macro":
        line = macro.group(0)
        text = text.replace(line, line.replace(") FS +", ") N +"), 1)
        expected = "%s faces down onto" % name
    else:
        cell = re.search(r"^    - (\S+) (sg13g2_\w+) \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
        x = int(macro.group(2)) + 20000
        y = int(macro.group(3)) - 7560
        text = text.replace(cell.group(0), "    - %s %s + PLACED ( %d %d ) %s ;"
                            % (cell.group(1), cell.group(2), x, y, cell.group(5)), 1)
        expected = "%s stands in the keep-out of %s" % (cell.group(1).replace("\\", ""), name)
    open(target, "w").write(text)
    print(expected)


if __name__ == "__main__":
    main()
