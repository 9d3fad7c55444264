#!/usr/bin/env python3
"""Prints the supply taps of a floorplan as sign-off's [power] sources, or holds them to a taps file.

Usage: supply_points.py FLOORPLAN_DEF [--check TAPS_TOML]
"""

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS", "VDD_SW")
STRAP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# The chip's straps come in pairs, centred a quarter, a half and three
# quarters of the way up the die, with the supply strap 10 um below the
# centre line and VSS 10 um above it
PAIR_FRACTIONS = {"south": 0.25, "middle": 0.5, "north": 0.75}
PAIR_OFFSET = 10.0

# Planned points, as (region, fraction across it, pair). Each tap is then at
# the crossing nearest its planned point.
PLANNED = {
    "VDD": [("always_on", 0.25, "south"), ("always_on", 0.75, "south"), ("always_on", 0.5, "middle"),
            ("always_on", 0.25, "north"), ("always_on", 0.75, "north")],
    "VSS": [("always_on", 0.5, "south"), ("switched", 0.75, "south"), ("die", 0.5, "middle"),
            ("always_on", 0.5, "north"), ("switched", 0.75, "north")],
    "VDD_SW": [("switched", 0.25, "south"), ("switched", 0.75, "south"), ("switched", 0.25, "north"),
               ("switched", 0.75, "north")],
}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"supply_points: {path} has no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    layout = {"die": [int(value) / dbu for value in die.groups()]}

    rows = [int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M)]
    region = re.search(r"^\s*- PD_SW \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not rows or not region:
        sys.exit(f"supply_points: {path} has no rows or no region PD_SW")
    layout["core_west"] = min(rows) / dbu
    layout["switched"] = [int(value) / dbu for value in region.groups()]

    tracks = re.search(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {CHIP_LAYER} ;", text, re.M)
    if not tracks:
        sys.exit(f"supply_points: {path} has no {CHIP_LAYER} tracks along y")
    start, count, step = (int(value) for value in tracks.groups())
    layout["chip_tracks"] = [(start + k * step) / dbu for k in range(count)]

    # Vertical TopMetal1 stripes of each supply net
    layout["straps"] = {net: {} for net in NETS}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"supply_points: {path} has no SPECIALNETS")
    wire = re.compile(rf"(?:ROUTED|NEW) {STRAP_LAYER} \d+ \+ SHAPE STRIPE "
                      r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for statement in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in NETS:
            continue
        straps = layout["straps"][name.group(1)]
        for x0, y0, x1, y1 in wire.findall(statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            span = straps.setdefault(int(x0) / dbu, [low / dbu, high / dbu])
            span[0] = min(span[0], low / dbu)
            span[1] = max(span[1], high / dbu)
    empty = [net for net in NETS if not layout["straps"][net]]
    if empty:
        sys.exit(f"supply_points: {path} has no {STRAP_LAYER} straps of {', '.join(empty)}")
    return layout


def nearest(values, target, what):
    ranked = sorted(values, key=lambda value: abs(value - target))
    if len(ranked) > 1 and abs(abs(ranked[0] - target) - abs(ranked[1] - target)) < 1e-6:
        sys.exit(f"supply_points: {what} at {target:.3f} lies halfway between {ranked[0]} and {ranked[1]}")
    return ranked[0]


def taps(layout):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    switched_x0, _, switched_x1, _ = layout["switched"]
    regions = {
        "always_on": (layout["core_west"], switched_x0),
        "switched": (switched_x0, switched_x1),
        "die": (die_x0, die_x1),
    }

    # Chip straps, each on the TopMetal2 track nearest its place
    chip = {}
    for pair, fraction in PAIR_FRACTIONS.items():
        centre = die_y0 + fraction * (die_y1 - die_y0)
        chip[pair] = {
            "supply": nearest(layout["chip_tracks"], centre - PAIR_OFFSET, f"{pair} supply strap"),
            "VSS": nearest(layout["chip_tracks"], centre + PAIR_OFFSET, f"{pair} VSS strap"),
        }

    points = {}
    for net in NETS:
        points[net] = []
        for region, fraction, pair in PLANNED[net]:
            west, east = regions[region]
            planned = west + fraction * (east - west)
            y = chip[pair]["VSS" if net == "VSS" else "supply"]
            crossing = [x for x, (low, high) in layout["straps"][net].items() if low <= y <= high]
            if not crossing:
                sys.exit(f"supply_points: no {STRAP_LAYER} strap of {net} reaches y = {y}")
            points[net].append((nearest(crossing, planned, f"{net} tap on the {pair} strap"), y))
    return points


def toml_line(net, points):
    entries = ", ".join(f'["{STRAP_LAYER}", {round(x, 3)!r}, {round(y, 3)!r}]' for x, y in points)
    return f"sources.{net} = [{entries}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan")
    parser.add_argument("--check", metavar="TAPS_TOML")
    arguments = parser.parse_args()

    points = taps(read_def(arguments.floorplan))
    for net in NETS:
        print(toml_line(net, points[net]))
    if not arguments.check:
        return 0

    with open(arguments.check, "rb") as stream:
        given = tomllib.load(stream).get("power", {}).get("sources", {})
    misses = []
    for net in NETS:
        stated = [(layer, x, y) for layer, x, y in given.get(net, [])]
        if len(stated) != len(points[net]):
            misses.append(f"{net} has {len(stated)} taps in {arguments.check}, computed {len(points[net])}")
            continue
        for number, ((layer, x, y), (computed_x, computed_y)) in enumerate(zip(stated, points[net]), 1):
            if layer != STRAP_LAYER or abs(x - computed_x) > 1e-6 or abs(y - computed_y) > 1e-6:
                misses.append(f"{net} tap {number} at {layer} {x} {y} in {arguments.check}, "
                              f"computed {computed_x} {computed_y}")
    extra = sorted(set(given) - set(NETS))
    if extra:
        misses.append(f"{arguments.check} has taps of other nets: {', '.join(extra)}")
    for text in misses:
        print(f"supply_points: FAIL {text}")
    if misses:
        return 1
    counts = ", ".join(f"{len(points[net])} {net}" for net in NETS)
    print(f"supply_points: PASS {counts} taps equal to {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
