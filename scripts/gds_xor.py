#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, flattened from the top cell."""
import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

DIFFERENT = 1
BROKEN = 2


def layer_spec(text):
    found = re.fullmatch(r"(\d+)/(\d+)", text)
    if not found:
        raise argparse.ArgumentTypeError(f"{text}: expected LAYER/DATATYPE, e.g. 40/0")
    return int(found.group(1)), int(found.group(2))


def stop(message):
    print(f"gds_xor: error: {message}")
    sys.exit(BROKEN)


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"{path}: unreadable: {error}")
    return layout


def top_cell(layout, name, path):
    if name:
        if not layout.has_cell(name):
            stop(f"{path}: no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        stop(f"{path}: {len(tops)} top cells ({names}), name one with --top")
    return tops[0]


def multiplicities(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def flat_shape_counts(layout, counts):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())
        if total:
            shapes[(info.layer, info.datatype)] = total
    return shapes


def placements(layout, top, cell_index):
    iterator = top.begin_instances_rec()
    iterator.targets = [cell_index]
    found = []
    for item in iterator.each():
        if item.inst_cell().cell_index() == cell_index:
            found.append(item.trans() * item.inst_trans())
    return found


def lef_outline(paths, name):
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"{path}: {error}")
        macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$",
                          text, re.M | re.S)
        if not macro:
            continue
        body = macro.group(1)
        size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        if not size:
            stop(f"{path}: macro {name} has no SIZE")
        # Only a macro whose origin is its lower-left corner is taken, because any other origin
        # would need the DEF reader's own shift to match the placed GDS cell.
        origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
        foreign = re.search(r"\bFOREIGN\s+\S+\s+(\S+)\s+(\S+)", body)
        for offset in (origin, foreign):
            if offset and (float(offset.group(1)) or float(offset.group(2))):
                stop(f"{path}: macro {name} has a non-zero ORIGIN or FOREIGN offset")
        return db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    stop(f"no MACRO {name} in {', '.join(paths)}")


def label_keys(top, index):
    if index is None:
        return Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    keys = Counter()
    for text in db.Texts(iterator).each():
        disp = text.trans.disp
        keys[(text.string, disp.x, disp.y, text.trans.rot, text.trans.is_mirror())] += 1
    return keys


def has_labels(layout, counts, index):
    if index is None:
        return False
    for cell in counts:
        for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts):
            return True
    return False


def um(value, dbu):
    return f"{value * dbu:.6g}"


def empty_cells(layout, top, counts):
    return {layout.cell(index).name for index in counts
            if index != top.cell_index() and layout.cell(index).bbox().empty()}


def placement_keys(layout, top, counts, name):
    if not layout.has_cell(name) or layout.cell(name).cell_index() not in counts:
        return Counter()
    return Counter(str(trans) for trans in placements(layout, top, layout.cell(name).cell_index()))


parser = argparse.ArgumentParser(description="Per-layer XOR of two GDS files.")
parser.add_argument("reference")
parser.add_argument("new")
parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
parser.add_argument("--allow", type=layer_spec, action="append", default=[], metavar="LAYER/DATATYPE",
                    help="layer that may differ (repeatable)")
parser.add_argument("--inside", metavar="CELL",
                    help="differences on allowed layers must lie inside the placed instances of CELL")
parser.add_argument("--lef", action="append", default=[], metavar="FILE",
                    help="LEF with the outline of CELL, needed when CELL has no geometry in the GDS")
parser.add_argument("--flat", action="store_true", help="flat XOR instead of hierarchical")
parser.add_argument("--histogram", type=int, default=3, metavar="N", help="sizes shown per layer")
args = parser.parse_args()

start = time.time()

# inputs
reference = read_layout(args.reference)
new = read_layout(args.new)
read_time = time.time() - start
if abs(reference.dbu - new.dbu) > 1e-12:
    print(f"gds_xor: database units differ ({reference.dbu} and {new.dbu} um)")
    sys.exit(DIFFERENT)
dbu = reference.dbu
reference_top = top_cell(reference, args.top, args.reference)
new_top = top_cell(new, args.top, args.new)
failures = []
if reference_top.name != new_top.name:
    failures.append(f"top cells differ ({reference_top.name} and {new_top.name})")

# layers present under either top
reference_counts = multiplicities(reference, reference_top)
new_counts = multiplicities(new, new_top)
reference_shapes = flat_shape_counts(reference, reference_counts)
new_shapes = flat_shape_counts(new, new_counts)
layers = sorted(set(reference_shapes) | set(new_shapes))
if not layers:
    stop("no shapes under the top cell in either file, nothing to compare")
allowed = set(args.allow)
for layer in sorted(allowed - set(layers)):
    print(f"note: allowed layer {layer[0]}/{layer[1]} is in neither file")

# outlines of the cell that may hold differences
outlines = []
if args.inside:
    if not new.has_cell(args.inside):
        stop(f"{args.new}: no cell {args.inside}")
    inside_cell = new.cell(args.inside)
    transforms = placements(new, new_top, inside_cell.cell_index())
    if not transforms:
        stop(f"{args.new}: {args.inside} is not placed under {new_top.name}")
    if args.lef:
        cell_box = lef_outline(args.lef, args.inside).to_itype(dbu)
    elif not inside_cell.bbox().empty():
        cell_box = inside_cell.bbox()
    else:
        stop(f"{args.inside} has no geometry in {args.new}, give its outline with --lef")
    outlines = [(trans, trans * cell_box) for trans in transforms]
outline_region = db.Region()
for _, box in outlines:
    outline_region.insert(box)

# cells without geometry are invisible to the XOR, so their placements are compared here
ghosts = empty_cells(reference, reference_top, reference_counts) | empty_cells(new, new_top, new_counts)
for name in sorted(ghosts):
    before = placement_keys(reference, reference_top, reference_counts, name)
    after = placement_keys(new, new_top, new_counts, name)
    if before != after:
        moved = sum((before - after).values()) + sum((after - before).values())
        failures.append(f"placements of empty cell {name} differ ({moved} unmatched)")

# XOR per layer
xor_start = time.time()
store = None if args.flat else db.DeepShapeStore()
rows = []
details = []
inside_counts = Counter()
for layer in layers:
    reference_index = reference.find_layer(*layer)
    new_index = new.find_layer(*layer)
    regions = []
    for layout, top, index in ((reference, reference_top, reference_index), (new, new_top, new_index)):
        if index is None:
            regions.append(db.Region())
        elif store is None:
            regions.append(db.Region(top.begin_shapes_rec(index)))
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = db.Region()
    difference.insert(regions[0] ^ regions[1])
    difference.merge()

    label_diffs = []
    if has_labels(reference, reference_counts, reference_index) or has_labels(new, new_counts, new_index):
        before = label_keys(reference_top, reference_index)
        after = label_keys(new_top, new_index)
        label_diffs = list((before - after).elements()) + list((after - before).elements())

    name = f"{layer[0]}/{layer[1]}"
    polygons = difference.count()
    if not polygons and not label_diffs:
        verdict = "same"
    elif layer not in allowed:
        verdict = "DIFFERS"
        failures.append(f"{name} differs and is not allowed")
    elif args.inside:
        outside = difference.not_inside(outline_region) if polygons else db.Region()
        stray_labels = [key for key in label_diffs
                        if not any(box.contains(db.Point(key[1], key[2])) for _, box in outlines)]
        if outside.count() or stray_labels:
            verdict = "OUTSIDE"
            failures.append(f"{name}: {outside.count()} XOR polygons and {len(stray_labels)} labels "
                            f"not inside {args.inside}")
            for polygon in list(outside.each())[:5]:
                details.append(f"  {name} outside {args.inside}: {polygon.bbox().to_dtype(dbu)}")
        else:
            verdict = "allowed"
        for number, (_, box) in enumerate(outlines):
            inside_counts[(number, name)] = difference.inside(db.Region(box)).count()
    else:
        verdict = "allowed"
    rows.append((name, reference_shapes.get(layer, 0), new_shapes.get(layer, 0), polygons,
                 difference.area() * dbu * dbu, len(label_diffs), verdict))

    if polygons:
        sizes = Counter((polygon.bbox().width(), polygon.bbox().height()) for polygon in difference.each())
        common = ", ".join(f"{count} x {um(width, dbu)}x{um(height, dbu)}"
                           for (width, height), count in sizes.most_common(args.histogram))
        more = f" (+{len(sizes) - args.histogram} more sizes)" if len(sizes) > args.histogram else ""
        details.append(f"  {name} XOR bounding boxes in um: {common}{more}")
    for key in label_diffs[:5]:
        details.append(f"  {name} unmatched label {key[0]} at {um(key[1], dbu)},{um(key[2], dbu)}")
xor_time = time.time() - xor_start

# report
mode = "flat" if args.flat else "hierarchical"
print(f"reference {args.reference} ({reference_top.name})")
print(f"new       {args.new} ({new_top.name})")
print(f"dbu {dbu} um, {len(layers)} layers, {mode} XOR")
print()
header = ("layer", "ref shapes", "new shapes", "XOR polygons", "XOR area um2", "label diffs", "result")
print(f"{header[0]:<9}{header[1]:>12}{header[2]:>12}{header[3]:>14}{header[4]:>14}{header[5]:>13}  {header[6]}")
for name, before, after, polygons, area, labels, verdict in rows:
    print(f"{name:<9}{before:>12}{after:>12}{polygons:>14}{area:>14.6f}{labels:>13}  {verdict}")
if details:
    print()
    print("\n".join(details))
if outlines:
    print()
    checked = [f"{layer[0]}/{layer[1]}" for layer in layers if layer in allowed]
    for number, (trans, box) in enumerate(outlines):
        counts = ", ".join(f"{name} {inside_counts[(number, name)]}" for name in checked) or "no allowed layer"
        print(f"{args.inside} #{number} ({trans.to_itrans(dbu)}) outline {box.to_dtype(dbu)}: "
              f"XOR polygons inside: {counts}")
print()
print(f"time: read {read_time:.1f} s, XOR {xor_time:.1f} s, total {time.time() - start:.1f} s")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(DIFFERENT)
changed = [row[0] for row in rows if row[6] != "same"]
if changed:
    where = f" inside {args.inside}" if args.inside else ""
    print(f"PASS: {len(changed)} of {len(rows)} layers differ ({', '.join(changed)}), all allowed{where}")
else:
    print(f"PASS: none of {len(rows)} layers differ")
