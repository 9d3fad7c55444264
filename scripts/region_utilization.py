#!/usr/bin/env python3
"""Row utilization of each region of a placed sram_subsystem DEF.

Usage: region_utilization.py DEF [DEF ...]

For each DEF this prints the core utilization (standard cells and macros over
the core) and, for the always-on side, the clamp strip and the switched fence,
the area of standard cells over the area of the rows that they stand on.
"""

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEFS = [
    os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
]
SKIPPED = ("sg13g2_fill_", "sg13g2_decap_")


def read_sizes():
    sizes = {}
    blocks = set()
    for path in LEFS:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M
    ):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, count_y, step_y / units))
    regions = {}
    for match in re.finditer(
        r"- (\S+)\s+\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", section(text, "REGIONS")
    ):
        regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            x, y = (int(value) / units for value in place.groups())
        else:
            x, y = None, None
        components.append((words[1], words[2], x, y))
    return rows, regions, components


def measure(path, sizes, blocks):
    rows, regions, components = read_def(path)
    row_height = sizes["CoreSite"][1]
    core_lx = min(row[0] for row in rows)
    core_ly = min(row[1] for row in rows)
    core_ux = max(row[0] + row[2] for row in rows)
    core_uy = max(row[1] + row_height for row in rows)

    switched = regions.get("PD_SW")
    strip = regions.get("CLAMPS")
    edges = [switched[0]] if switched else []
    if strip:
        edges += [strip[0], strip[2]]

    def region_of(x):
        if switched and x >= switched[0]:
            return "switched"
        if strip and strip[0] <= x < strip[2]:
            return "clamp strip"
        return "always-on"

    row_area = {"always-on": 0.0, "clamp strip": 0.0, "switched": 0.0}
    for x, y, length, _, _ in rows:
        cuts = sorted({x, x + length} | {edge for edge in edges if x < edge < x + length})
        for left, right in zip(cuts, cuts[1:]):
            row_area[region_of((left + right) / 2)] += (right - left) * row_height

    cell_area = {key: 0.0 for key in row_area}
    cell_count = {key: 0 for key in row_area}
    macro_area = 0.0
    standard_area = 0.0
    unplaced = 0
    for _, master, x, y in components:
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            continue
        if master.startswith(SKIPPED):
            continue
        standard_area += width * height
        if x is None:
            unplaced += 1
            continue
        region = region_of(x + width / 2)
        cell_area[region] += width * height
        cell_count[region] += 1

    for name, parts in (("always-on, all", ("always-on", "clamp strip")),):
        row_area[name] = sum(row_area[part] for part in parts)
        cell_area[name] = sum(cell_area[part] for part in parts)
        cell_count[name] = sum(cell_count[part] for part in parts)
    return {
        "core": (core_ux - core_lx, core_uy - core_ly),
        "standard_area": standard_area,
        "macro_area": macro_area,
        "utilization": 100.0 * (standard_area + macro_area) / ((core_ux - core_lx) * (core_uy - core_ly)),
        "unplaced": unplaced,
        "row_area": row_area,
        "cell_area": cell_area,
        "cell_count": cell_count,
    }


def report(path, sizes, blocks):
    figures = measure(path, sizes, blocks)
    print(path)
    print(
        "  core %.2f x %.2f um, standard cells %.0f um2, macros %.0f um2, core utilization %.1f%%"
        % (*figures["core"], figures["standard_area"], figures["macro_area"], figures["utilization"])
    )
    if figures["unplaced"]:
        print("  %d standard cells are not placed yet" % figures["unplaced"])
        return
    print("  %-14s %6s %12s %12s %8s" % ("region", "cells", "cell um2", "row um2", "rows %"))
    for name in ("always-on", "clamp strip", "always-on, all", "switched"):
        cells = figures["cell_area"][name]
        rows = figures["row_area"][name]
        share = 100.0 * cells / rows if rows else 0.0
        print("  %-14s %6d %12.0f %12.0f %8.1f" % (name, figures["cell_count"][name], cells, rows, share))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sizes, blocks = read_sizes()
    for path in sys.argv[1:]:
        report(path, sizes, blocks)


if __name__ == "__main__":
    main()
