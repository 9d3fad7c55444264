#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC without its transition limit, and prints
the miss that the read-backs must report for it.

Usage: handoff_no_transition_limit.py SDC BAD_SDC
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text, count = re.subn(r"^set_max_transition \S+ \[current_design\]\n", "", open(source).read(), flags=re.M)
    if count != 1:
        sys.exit("handoff_no_transition_limit: no transition limit on the design")
    open(target, "w").write(text)
    print(f"{target} has no transition limit on the design")


if __name__ == "__main__":
    main()
