"""Global-route markers by spot of any floorplan, with a map and the nets behind them.

Spots follow from the macros and the switched fence of the floorplan DEF, so
the script serves every part and bank count.
"""

import argparse
import re
import struct
import zlib
from collections import Counter

MARKER = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)


def read_floorplan(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    region = re.search(r"- PD_SW \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    boundary = float(region.group(1)) / scale
    macros = []
    width, height = 596.48, 118.78
    for name, x, y, orient in re.findall(
            r"- (\S+) RM_IHPSG13_1P_\w+ \+ (?:FIXED|PLACED|LOCKED) \( (\d+) (\d+) \) (\w+)", text):
        macros.append((name, float(x) / scale, float(y) / scale, float(x) / scale + width,
                       float(y) / scale + height, orient))
    return die, boundary, macros


def columns_of(macros):
    columns = []
    for macro in sorted(macros, key=lambda m: m[1]):
        if columns and abs(columns[-1][0][1] - macro[1]) < 1.0:
            columns[-1].append(macro)
        else:
            columns.append([macro])
    return [sorted(column, key=lambda m: m[2]) for column in columns]


def spot_of(x, y, die, boundary, columns):
    letters = "ABCDEF"
    for index, column in enumerate(columns):
        x0, x1 = column[0][1], column[0][3]
        top = max(m[4] for m in column)
        if x0 <= x < x1 and y < top:
            for macro in column:
                if macro[2] <= y < macro[4]:
                    return f"over a macro of {letters[index]}"
            street = 0
            for lower, upper in zip(column, column[1:]):
                if lower[4] <= y < upper[2]:
                    kind = "street" if lower[5] in ("FS", "MX") else "gap between pairs"
                    if kind == "gap between pairs":
                        return f"gap between pairs of {letters[index]}"
                    end = "west end" if x < x0 + 100 else "east end" if x >= x1 - 100 else "middle"
                    return f"street {letters[index]}{street} {end}"
                if lower[5] in ("FS", "MX"):
                    street += 1
            return f"column {letters[index]}, below or above its macros"
    edges = [0.0] + [c[0][1] for c in columns] + [die[2]]
    for index in range(len(columns) + 1):
        west = columns[index - 1][0][3] if index else 0.0
        east = columns[index][0][1] if index < len(columns) else die[2]
        if west <= x < east:
            tops = [max(m[4] for m in c) for c in columns[max(0, index - 1):index + 1]]
            if y >= max(tops):
                return "logic band" if x < boundary else "above the switched columns"
            name = ("channel west of A" if index == 0 else
                    f"channel east of {'ABCDEF'[index - 1]}" if index == len(columns) else
                    f"channel {'ABCDEF'[index - 1]}-{'ABCDEF'[index]}")
            if west < boundary < east:
                name += ", always-on side" if x < boundary else ", switched side"
            if y >= min(tops):
                name += " (neck above the lower column)"
            return name
    return "elsewhere"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def draw_map(path, die, boundary, macros, markers, um_per_pixel):
    width = int(die[2] / um_per_pixel) + 1
    height = int(die[3] / um_per_pixel) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 / um_per_pixel)), min(height, int(y1 / um_per_pixel) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 / um_per_pixel)), min(width, int(x1 / um_per_pixel) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    for macro in macros:
        fill(macro[1], macro[2], macro[3], macro[4], (190, 190, 190))
    fill(boundary - um_per_pixel / 2, 0, boundary + um_per_pixel / 2, die[3], (0, 120, 0))
    worst = max((m["excess"] for m in markers), default=1)
    for marker in sorted(markers, key=lambda m: m["excess"]):
        shade = int(200 * (1 - marker["excess"] / worst))
        fill(*marker["box"], (255, shade, 0) if marker["direction"] == "Horizontal" else (200, shade, 255))
    write_png(path, width, height, pixels)


def net_group(name):
    name = name.replace("\\", "")
    name = re.sub(r"\[\d+\]", "[]", name)
    if re.fullmatch(r"(_\d+_|net\d+)", name):
        return "unnamed"
    if name.startswith("clk") or "clock" in name:
        return "clock"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("floorplan")
    parser.add_argument("--png")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--nets", type=int, default=12)
    args = parser.parse_args()

    die, boundary, macros = read_floorplan(args.floorplan)
    if not macros:
        raise SystemExit(f"congestion map: no placed macro in {args.floorplan}")
    columns = columns_of(macros)
    text = open(args.report).read()
    markers = []
    for direction, sources, capacity, usage, excess, x0, y0, x1, y1 in MARKER.findall(text):
        box = (float(x0), float(y0), float(x1), float(y1))
        markers.append({"direction": direction, "box": box, "excess": int(excess),
                        "sources": sources.split()})
    if text.count("violation type") != len(markers):
        raise SystemExit(f"congestion map: {text.count('violation type') - len(markers)} markers not read")

    spots = Counter()
    sides = Counter()
    nets = {}
    for marker in markers:
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        spot = spot_of(x, y, die, boundary, columns)
        spots[spot] += 1
        sides["always-on" if x < boundary else "switched"] += 1
        for source in marker["sources"]:
            nets.setdefault(spot, Counter())[net_group(source.removeprefix("net:"))] += 1
    print(f"{len(markers)} markers, always-on side {sides['always-on']}, switched side {sides['switched']}, "
          f"columns at x {', '.join(f'{c[0][1]:.2f}' for c in columns)}, boundary {boundary:.2f}")
    for spot, count in spots.most_common():
        named = ", ".join(f"{name} {n}" for name, n in nets[spot].most_common(args.nets) if name != "unnamed")
        print(f"{count:6d}  {spot}: {named}")
    if args.png:
        draw_map(args.png, die, boundary, macros, markers, args.um_per_pixel)


if __name__ == "__main__":
    main()
