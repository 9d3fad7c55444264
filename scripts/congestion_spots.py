"""Count global-route overflow markers by spot of the floorplan."""

import re
import sys
from collections import Counter

# Spots as x0 y0 x1 y1 in um, with the direction of the markers counted there
SPOTS = [
    ("neck between the upper macros of A and B", (655, 600, 1010, 850), "Vertical"),
    ("east end of street A0", (540, 140, 680, 272), None),
    ("east end of street A1", (540, 520, 680, 660), None),
    ("west end of street B1", (990, 518, 1120, 654), None),
    ("channel between B and C", (1600, 0, 1810, 1233), None),
    ("west channel", (0, 0, 60, 1233), None),
]
BOUNDARY_X = 817.92

MARKER = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: .*\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)


def spot_of(direction, x, y):
    for name, (x0, y0, x1, y1), wanted in SPOTS:
        if x0 <= x < x1 and y0 <= y < y1 and wanted in (None, direction):
            return name
    side = "always-on" if x < BOUNDARY_X else "switched"
    return f"elsewhere, {side} side"


def main():
    text = open(sys.argv[1]).read()
    counts = Counter()
    sides = Counter()
    markers = MARKER.findall(text)
    for direction, x0, y0, x1, y1 in markers:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        counts[spot_of(direction, x, y)] += 1
        sides["always-on" if x < BOUNDARY_X else "switched"] += 1
    print(f"{len(markers)} markers, always-on side {sides['always-on']}, switched side {sides['switched']}")
    for name, _, _ in SPOTS:
        print(f"{counts[name]:6d}  {name}")
    for name in sorted(n for n in counts if n.startswith("elsewhere")):
        print(f"{counts[name]:6d}  {name}")


if __name__ == "__main__":
    main()
