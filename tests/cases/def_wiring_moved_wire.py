#!/usr/bin/env python3
"""Writes a copy of a routed DEF in which one Metal3 wire of a net outside the change lies one track higher.

    def_wiring_moved_wire.py DEF CHANGED_NETS OUT
"""

import re
import sys

TRACK = 420


def main():
    layout, list_path, out = sys.argv[1:4]
    with open(list_path) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    with open(layout) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    wire = re.compile(r"^(\s+NEW Metal3 \( \d+ )(\d+)( \) \( \d+ \* \))$", re.M)
    for entry in re.finditer(r"^    - (\S+) .*?;$", text[start:], re.M | re.S):
        if entry.group(1) in changed:
            continue
        match = wire.search(entry.group(0))
        if match:
            at = start + entry.start() + match.start(2)
            moved = int(match.group(2)) + TRACK
            with open(out, "w") as stream:
                stream.write(text[:at] + str(moved) + text[at + len(match.group(2)):])
            print(f"case: {entry.group(1)} has a Metal3 wire moved from y {match.group(2)} to {moved}")
            return
    raise SystemExit(f"{layout}: no Metal3 wire outside the changed nets")


if __name__ == "__main__":
    main()
