#!/usr/bin/env python3
"""Boxes where an ECO may change the base layers: the cells that are new, gone,
moved or of another master between two DEFs, each with a margin, for
scripts/gds_xor.py --allowed."""

import argparse
import re
import sys

FLIPPED_SIDEWAYS = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"eco_boxes: {message}", file=sys.stderr)
    sys.exit(2)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def components(path):
    """Placed instances of a DEF as name: (master, x, y, orientation), in DEF units, and the units."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    placed = {}
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(statements)}")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read the component '{statement[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            placed[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    return placed, int(units.group(1))


def box(entry, sizes, units, margin):
    master, x, y, orientation = entry
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orientation in FLIPPED_SIDEWAYS:
        width, height = height, width
    left, bottom = x / units, y / units
    return (left - margin, bottom - margin, left + width + margin, bottom + height + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes, once a file")
    parser.add_argument("--margin", type=float, default=1.0, help="margin around each cell in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    old, old_units = components(args.old_def)
    new, new_units = components(args.new_def)
    counts = {"new": 0, "gone": 0, "moved": 0, "other master": 0}
    boxes = []
    for name in sorted(set(old) | set(new)):
        before, after = old.get(name), new.get(name)
        if before == after:
            continue
        if before is None:
            counts["new"] += 1
        elif after is None:
            counts["gone"] += 1
        elif before[0] != after[0]:
            counts["other master"] += 1
        else:
            counts["moved"] += 1
        if before:
            boxes.append(box(before, sizes, old_units, args.margin))
        if after:
            boxes.append(box(after, sizes, new_units, args.margin))

    with open(args.output, "w") as stream:
        stream.write(f"# Cells that differ between {args.old_def} and {args.new_def}, "
                     f"with a margin of {args.margin:g} um (written by scripts/eco_boxes.py)\n")
        for left, bottom, right, top in sorted(set(boxes)):
            stream.write(f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"eco_boxes: {summary}; {len(set(boxes))} boxes in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
