#!/usr/bin/env python3
"""Writes a copy of a sign-off report with the setup slack of func at the
typical corner 10 ps better, and prints the pair that the comparison with the
hand-off netlist must name.

Usage: handoff_bad_report.py REPORT BAD_REPORT
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    report = json.load(open(source))
    report["figures"]["setup_slack_func_typ_1p20V_25C_ns"] += 0.010
    json.dump(report, open(target, "w"))
    print("func typ_1p20V_25C setup")


if __name__ == "__main__":
    main()
