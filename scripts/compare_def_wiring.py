#!/usr/bin/env python3
"""Compares the wiring of two DEFs of one design, net by net, except the nets of a metal-only change.

    compare_def_wiring.py START_DEF RESULT_DEF CHANGED_NETS

Every net of NETS and SPECIALNETS and every component must read the same in both, except the nets
listed in CHANGED_NETS, one a line, which must be routed in the result. Exit 1 names each difference.
"""

import re
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")


def entries(path):
    """Text of each entry by name, in each section that is compared."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for section in SECTIONS:
        match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
        if not match:
            raise SystemExit(f"{path}: no {section} section")
        items = {}
        for entry in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]:
            name = entry.split(None, 1)[0]
            if name in items:
                raise SystemExit(f"{path}: {section} names {name} twice")
            items[name] = " ".join(entry.split())
        if len(items) != int(match.group(1)):
            raise SystemExit(f"{path}: {section} declares {match.group(1)} entries and holds {len(items)}")
        found[section] = items
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start_path, result_path, list_path = sys.argv[1:]
    with open(list_path) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    if not changed:
        raise SystemExit(f"{list_path}: no nets")
    start = entries(start_path)
    result = entries(result_path)

    differences = []
    for section in SECTIONS:
        before = start[section]
        after = result[section]
        skipped = changed if section != "COMPONENTS" else set()
        for name in sorted((before.keys() | after.keys()) - skipped):
            if name not in after:
                differences.append(f"{section} {name}: missing from the result")
            elif name not in before:
                differences.append(f"{section} {name}: not in the start")
            elif before[name] != after[name]:
                differences.append(f"{section} {name}: differs")
        compared = len((before.keys() & after.keys()) - skipped)
        print(f"{section}: {compared} compared")

    for name in sorted(changed):
        entry = result["NETS"].get(name)
        if entry is None:
            differences.append(f"NETS {name}: changed net missing from the result")
        elif "+ ROUTED" not in entry and entry.count("(") > 1:
            differences.append(f"NETS {name}: changed net has no wires")
        else:
            print(f"changed {name}: routed")

    for line in differences:
        print(f"difference: {line}")
    print(f"wiring comparison: {len(differences)} differences outside {len(changed)} changed nets")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
