#!/usr/bin/env python3
"""XOR of two GDS files, layer by layer, with a check of the base layers against allowed boxes."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers of the cells below Metal1, and their device markers, by their numbers
# in the kit's layer table (every datatype of each)
BASE_LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd", 24: "RES", 25: "SRAM",
    26: "TRANS", 28: "SalBlock", 31: "NWell", 32: "nBuLay", 40: "Substrate", 44: "ThickGateOx",
    46: "PWell", 60: "DigiSub", 99: "Recog", 111: "EXTBlock", 128: "PolyRes",
}


def fail(message):
    print(f"gds_xor: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names():
    """Names of the kit's layers by number and datatype, for the printout only."""
    names = {}
    table = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if os.path.exists(table):
        text = open(table).read()
        for entry in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>([^<]*)</name>", entry.group(1))
            source = re.search(r"<source>(\d+)/(\d+)", entry.group(1))
            if name and source:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def read(path, top_name):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def read_boxes(path, dbu):
    region = db.Region()
    boxes = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                x1, y1, x2, y2 = (float(word) for word in words)
            except ValueError:
                fail(f"{path}:{number}: expected 'x1 y1 x2 y2' in um, read {line.strip()!r}")
            if x2 <= x1 or y2 <= y1:
                fail(f"{path}:{number}: the box {line.strip()!r} is empty")
            region.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
            boxes += 1
    region.merge()
    return region, boxes


def box_text(box, dbu):
    return "%.3f %.3f %.3f %.3f" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def placements(layout, top):
    """How often each cell stands in the flat top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def text_count(layout, counts, layer):
    """Texts of a layer in the flat top cell, counted cell by cell, which is far quicker than flattening."""
    return sum(count * sum(1 for _ in layout.cell(index).shapes(layer).each(db.Shapes.STexts))
               for index, count in counts.items())


def texts(top, layer):
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--allowed", help="file of boxes 'x1 y1 x2 y2' in um where the base layers may change")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--list", type=int, default=20, help="difference boxes to list a layer")
    parser.add_argument("--texts", action="store_true",
                        help="compare every text's string and place, not only the counts (about a minute a file "
                             "on the full layout)")
    args = parser.parse_args()

    start = time.time()
    old, old_top = read(args.old, args.top)
    new, new_top = read(args.new, args.top or old_top.name)
    if old_top.name != new_top.name:
        fail(f"the top cells differ: {old_top.name} and {new_top.name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"the database units differ: {old.dbu} and {new.dbu}")
    dbu = old.dbu
    allowed, allowed_count = db.Region(), 0
    if args.allowed:
        if not os.path.exists(args.allowed):
            fail(f"{args.allowed} does not exist")
        allowed, allowed_count = read_boxes(args.allowed, dbu)
    loaded = time.time()

    # Every layer of either file, made empty in the other where it is missing
    pairs = sorted({(info.layer, info.datatype) for layout in (old, new)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = [(pair, old.layer(*pair), new.layer(*pair)) for pair in pairs]

    # One tiled pass over the die for all layers; tiles clip their output, so
    # each layer's result is merged again afterwards
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    frame = old_top.dbbox() + new_top.dbbox()
    processor.frame = frame
    differences = {}
    for at, (pair, old_layer, new_layer) in enumerate(layers):
        processor.input(f"a{at}", old_top.begin_shapes_rec(old_layer))
        processor.input(f"b{at}", new_top.begin_shapes_rec(new_layer))
        differences[pair] = db.Region()
        processor.output(f"o{at}", differences[pair])
        processor.queue(f"_output(o{at}, a{at} ^ b{at})")
    processor.execute("GDS XOR")
    for region in differences.values():
        region.merge()
    compared = time.time()

    names = layer_names()
    print(f"gds_xor: old {args.old}")
    print(f"gds_xor: new {args.new}")
    print(f"gds_xor: top {old_top.name}, {len(layers)} layers, {args.threads} threads, tiles of {args.tile:g} um, "
          f"frame {frame.width():.2f} x {frame.height():.2f} um")
    print("gds_xor: base layers " + ", ".join(f"{name} {number}" for number, name in sorted(BASE_LAYERS.items())))
    if args.allowed:
        print(f"gds_xor: {allowed_count} allowed boxes for the base layers from {args.allowed}")
    else:
        print("gds_xor: no allowed boxes, so no base layer may change")
    print()
    text_heading = "texts only old/new" if args.texts else "texts old/new"
    print(f"{'layer':24} {'changed um2':>14} {'polygons':>9}  {text_heading}")
    old_counts, new_counts = placements(old, old_top), placements(new, new_top)
    outside = []
    changed_layers = 0
    for pair, old_layer, new_layer in layers:
        region = differences[pair]
        label = f"{names.get(pair, '')} {pair[0]}/{pair[1]}".strip()
        if args.texts:
            old_texts, new_texts = texts(old_top, old_layer), texts(new_top, new_layer)
            first, second = len(old_texts - new_texts), len(new_texts - old_texts)
            texts_differ = first or second
        else:
            first, second = text_count(old, old_counts, old_layer), text_count(new, new_counts, new_layer)
            texts_differ = first != second
        polygons = region.count()
        print(f"{label:24} {region.area() * dbu * dbu:14.4f} {polygons:9d}  {first}/{second}")
        if polygons or texts_differ:
            changed_layers += 1
        if polygons:
            shapes = sorted(region.each(), key=lambda polygon: -polygon.area())
            for polygon in shapes[:args.list]:
                print(f"    {box_text(polygon.bbox(), dbu)}")
            if polygons > args.list:
                print(f"    ... {polygons - args.list} more, {polygons} in all")
        if pair[0] in BASE_LAYERS and polygons:
            for polygon in (region - allowed).each():
                outside.append((label, polygon.bbox()))

    print()
    print(f"gds_xor: {changed_layers} of {len(layers)} layers differ; read in {loaded - start:.1f} s, "
          f"XOR in {compared - loaded:.1f} s, {time.time() - start:.1f} s in all")
    if outside:
        for label, box in outside[:args.list]:
            print(f"outside: {label} {box_text(box, dbu)}")
        if len(outside) > args.list:
            print(f"outside: ... {len(outside) - args.list} more")
        print(f"gds_xor: FAIL, {len(outside)} base-layer differences outside the allowed boxes")
        return 1
    print("gds_xor: PASS, no base-layer difference outside the allowed boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
