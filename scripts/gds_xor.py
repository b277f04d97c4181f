#!/usr/bin/env python3
"""Layout XOR of two GDS files, layer by layer over the whole flattened top cell.

gds_xor.py A.gds B.gds [--top CELL] [--spoil OUT.gds]

Exits 0 when every layer is equal, 1 when a layer differs, 2 when a file cannot be read. The
streams' own dates and library names play no part. --spoil writes a copy of A with one shape of
its first layer moved by one grid step, as the check's bad input.
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second", nargs="?")
parser.add_argument("--top")
parser.add_argument("--spoil")
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds_xor: cannot read {path}: {error}")
        sys.exit(2)
    tops = [cell for cell in layout.top_cells()]
    if args.top:
        cell = layout.cell(args.top)
    elif len(tops) == 1:
        cell = tops[0]
    else:
        cell = None
    if cell is None:
        print(f"gds_xor: {path} has no single top cell{' ' + args.top if args.top else ''}")
        sys.exit(2)
    return layout, cell


first, first_top = load(args.first)

if args.spoil:
    for index in first.layer_indexes():
        shapes = first_top.shapes(index)
        for shape in shapes.each():
            shape.transform(db.Trans(1, 0))
            first.write(args.spoil)
            print(f"gds_xor: moved one shape on layer {first.get_info(index)} in {args.spoil}")
            sys.exit(0)
    print("gds_xor: the top cell has no shape of its own to move")
    sys.exit(2)

if not args.second:
    print("gds_xor: two files are needed")
    sys.exit(2)
second, second_top = load(args.second)
if first.dbu != second.dbu:
    print(f"gds_xor: database units differ: {first.dbu} and {second.dbu}")
    sys.exit(1)

layers = {}
for layout, name in ((first, "first"), (second, "second")):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[name] = index

differing = 0
for key in sorted(layers):
    indexes = layers[key]
    a = db.Region(first_top.begin_shapes_rec(indexes["first"])) if "first" in indexes else db.Region()
    b = db.Region(second_top.begin_shapes_rec(indexes["second"])) if "second" in indexes else db.Region()
    difference = a ^ b
    count = difference.count()
    if count:
        differing += 1
        box = difference.bbox()
        print(f"FAIL layer {key[0]}/{key[1]}: {count} shapes differ, within {box}")
    else:
        print(f"PASS layer {key[0]}/{key[1]}: {a.count()} shapes equal")
print(f"gds_xor: {len(layers)} layers compared, {differing} differ")
sys.exit(1 if differing else 0)
