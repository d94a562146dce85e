#!/usr/bin/env python3
# ============================================================================
# compare_layers.py
# Per-layer XOR of two GDS files, flattened
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Routing metals and the cuts between them. V0 joins M1 to the local
# interconnect, so it belongs to the frozen base layers.
UPPER_LAYER = re.compile(r"^(M|V)([0-9]+)$")


def read_layer_names(path):
    """GDS layer/datatype to layer name, from a KLayout layer properties file."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^\s*([0-9]+)/([0-9]+)", source)
        fields = name.split()
        if not match or len(fields) < 4:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = fields[3]
    if not names:
        sys.exit(f"compare_layers: no layers in {path}")
    return names


def is_upper(name):
    match = UPPER_LAYER.match(name or "")
    return bool(match) and int(match.group(2)) >= 1


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_layers: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Per-layer XOR of two GDS files, flattened")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--require-cell", action="append", default=[],
                        help="a merged block that both files must hold with its layout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    names = read_layer_names(args.layers)
    first, first_top = load(args.first)
    second, second_top = load(args.second)
    # A block left as an empty abstract would compare equal on both sides
    for layout, path in ((first, args.first), (second, args.second)):
        for name in args.require_cell:
            cell = layout.cell(name)
            if cell is None or cell.bbox().empty():
                sys.exit(f"compare_layers: {path} does not hold the layout of {name}")

    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"compare_layers: database units differ ({first.dbu} and {second.dbu})")

    # Layers of either file, each compared over the flattened hierarchy
    keys = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(100.0, 100.0)
    processor.dbu = first.dbu
    results = {}
    for number, key in enumerate(keys):
        for name, layout, top in (("a", first, first_top), ("b", second, second_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                index = layout.layer(db.LayerInfo(*key))
            processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer comparison")

    failed = False
    differing = 0
    for key in keys:
        difference = results[key]
        difference.merge()
        if difference.is_empty():
            continue
        differing += 1
        name = names.get(key, "unmapped")
        area = difference.area() * first.dbu * first.dbu
        upper = is_upper(names.get(key))
        failed |= not upper
        print(f"{key[0]:4d}/{key[1]:<4d} {name:<10s} {difference.count():8d} shapes {area:14.6f} um2  "
              f"{'M1 and above' if upper else 'BASE LAYER'}")

    print(f"compare_layers: {len(keys)} layers compared, {differing} differ")
    if failed:
        print("compare_layers: FAIL, a layer below M1 or outside the layer map differs")
        return 1
    print("compare_layers: PASS, every difference is on M1 and above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
