#!/usr/bin/env python3
"""Writes a spoiled copy of a workload's activity or of its timer log.

    power_bad_activity.py no_scope|sparse|no_report IN OUT

no_scope renames the design's instance in the activity file, sparse leaves
out every tenth net of it, and no_report cuts the power report from the log.
"""

import re
import sys


def main():
    kind, source, out = sys.argv[1:4]
    with open(source) as stream:
        lines = stream.readlines()
    if kind == "no_scope":
        renamed = [re.sub(r"^\(INSTANCE dut$", "(INSTANCE dut_elsewhere", line) for line in lines]
        if renamed == lines:
            raise SystemExit(f"{source} has no instance dut")
        lines = renamed
    elif kind == "sparse":
        kept = []
        count = 0
        for line in lines:
            if re.match(r"^\(\S+ \(T0 ", line):
                count += 1
                if count % 10 == 0:
                    continue
            kept.append(line)
        if count < 100:
            raise SystemExit(f"{source} has only {count} nets")
        lines = kept
    elif kind == "no_report":
        start = next((i for i, line in enumerate(lines) if line.startswith("POWER REPORT")), None)
        if start is None:
            raise SystemExit(f"{source} has no power report")
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("Total")) + 2
        lines = lines[:start] + lines[end:]
    else:
        raise SystemExit(f"unknown case {kind}")
    with open(out, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
