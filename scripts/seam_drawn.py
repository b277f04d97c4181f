#!/usr/bin/env python3
"""The seam as drawn: two clusters of the hand-off GDS abutted as a lane places them."""

import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

SENDER = "overlap_out"
RECEIVER = "overlap_in"
AXI_SENDER = "m_axi_"
AXI_RECEIVER = "s_axi_"
RESET_SENDER = "axi_rst_out_n"
RESET_RECEIVER = "axi_rst_n"


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as source:
            return source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def sha256(*parts):
    digest = hashlib.sha256()
    for part in parts:
        digest.update(part if isinstance(part, bytes) else part.encode())
    return digest.hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def partner(name):
    """The west edge pin of the next cluster that an east edge pin meets in a lane, or None."""
    base, bit = bus_bit(name)
    if base == SENDER and bit is not None:
        return f"{RECEIVER}[{bit}]"
    if name.startswith(AXI_SENDER):
        return AXI_RECEIVER + name[len(AXI_SENDER):]
    if name == RESET_SENDER:
        return RESET_RECEIVER
    return None


def is_axi(name):
    return name in (RESET_SENDER, RESET_RECEIVER) or name.startswith((AXI_SENDER, AXI_RECEIVER))


def name_ranges(names):
    buses = defaultdict(list)
    order = []
    for name in names:
        base, bit = bus_bit(name)
        if base not in buses:
            order.append(base)
        buses[base].append(bit)
    ranges = []
    for base in order:
        bits = buses[base]
        if bits == [None]:
            ranges.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        ranges.extend(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in reversed(runs))
    return ranges


# Views

def read_layer_map(path):
    text = read_text(path)
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise InputError(f"{path}: no layer map")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    metals = sorted((name for name in layers if re.fullmatch(r"M\d", name)), key=lambda name: int(name[1:]))
    if not metals or "DIEAREA" not in layers:
        raise InputError(f"{path}: the layer map has no metals or no DIEAREA")
    for metal in metals:
        if f"{metal}.PIN" not in layers or f"{metal}.LABEL" not in layers:
            raise InputError(f"{path}: {metal} has no .PIN or .LABEL layer in the map")
    return layers, metals


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path}: MACRO {macro.group(1)} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        if pin.group(1) != pin.group(3):
            raise InputError(f"{path}: PIN {pin.group(1)} ends as {pin.group(3)}")
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise InputError(f"{path}: PIN {pin.group(1)}: RECT not understood: {line.strip()}")
                rects.append((layer, tuple(float(value) for value in words[1:])))
        pins[pin.group(1)] = {"use": use.group(1).upper() if use else "SIGNAL", "rects": rects}
    if not pins:
        raise InputError(f"{path}: MACRO {macro.group(1)} has no PIN")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_def_die(path):
    units = None
    try:
        with open(path, encoding="utf-8", errors="replace") as source:
            for line in source:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if units is None or len(points) < 2:
                        break
                    xs = [x / units for x, _ in points]
                    ys = [y / units for _, y in points]
                    return (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    break
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    raise InputError(f"{path}: no UNITS or DIEAREA before the COMPONENTS")


class Die:
    """One cluster's GDS with its outline, pins and labels."""

    def __init__(self, path, layers):
        if not os.path.isfile(path):
            raise InputError(f"no GDS at {path}")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        outline_index = self.layout.find_layer(*layers["DIEAREA"])
        if outline_index is None or self.top.bbox_per_layer(outline_index).empty():
            raise InputError(f"{path}: no outline on DIEAREA {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}")
        self.outline = self.top.bbox_per_layer(outline_index)
        self.netlist = None

    def index(self, spec):
        return self.layout.find_layer(*spec)

    def texts(self, spec):
        index = self.index(spec)
        found = []
        if index is None:
            return found
        shapes = self.top.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().is_text():
                text = shapes.shape().text.transformed(shapes.trans())
                found.append((text.x, text.y, text.string))
            shapes.next()
        return found


# Pins of the LEF against the GDS

def edge_pins(pins, width):
    sides = {"west": [], "east": []}
    for name, pin in pins.items():
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            if abs(x1) < 1e-6:
                sides["west"].append((name, layer, (x1, y1, x2, y2)))
            elif abs(x2 - width) < 1e-6:
                sides["east"].append((name, layer, (x1, y1, x2, y2)))
    return sides


def check_pins(die, role, sides, layers, findings):
    boxes = {}
    labels = {}
    problems = []
    count = 0
    for side in ("west", "east"):
        for name, layer, rect in sides[side]:
            count += 1
            if f"{layer}.PIN" not in layers:
                problems.append(f"{name} is on {layer}, which has no pin layer in the map")
                continue
            if layer not in boxes:
                index = die.index(layers[f"{layer}.PIN"])
                boxes[layer] = set()
                if index is not None:
                    for shape in die.top.shapes(index).each():
                        if shape.is_box() or shape.is_polygon():
                            boxes[layer].add(shape.bbox())
                labels[layer] = die.texts(layers[f"{layer}.LABEL"])
            box = db.Box(*(int(round(value / die.dbu)) for value in rect))
            if box not in boxes[layer]:
                problems.append(f"{name} has no {layer} pin shape at the LEF's "
                                f"{rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}")
                continue
            inside = sorted({text for x, y, text in labels[layer] if box.contains(db.Point(x, y))})
            if inside != [name]:
                problems.append(f"{name} is labelled {', '.join(inside) or 'nothing'} in the GDS")
    spec = "/".join(f"{layers[f'{layer}.PIN'][0]}/{layers[f'{layer}.PIN'][1]} label "
                    f"{layers[f'{layer}.LABEL'][0]}/{layers[f'{layer}.LABEL'][1]}" for layer in sorted(boxes))
    if problems:
        for problem in problems:
            findings.fail(f"pins {role} die: {problem}")
    else:
        findings.ok(f"pins {role} die: the {count} west and east edge pins of the LEF stand in {os.path.basename(die.path)} "
                    f"as pin shapes with their labels ({', '.join(sorted(boxes))} pin {spec})")


# Connectivity

def extract(die, layers, metals, threads):
    if die.netlist is not None:
        return
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(die.layout, die.top, []))
    l2n.threads = threads
    regions = {}
    conductors = []
    for metal in metals:
        drawn = l2n.make_polygon_layer(die.layout.layer(*layers[metal]), metal)
        pin = l2n.make_polygon_layer(die.layout.layer(*layers[f"{metal}.PIN"]), f"{metal}.PIN")
        label = l2n.make_text_layer(die.layout.layer(*layers[f"{metal}.LABEL"]), f"{metal}.LABEL")
        for region in (drawn, pin):
            l2n.connect(region)
            l2n.connect(region, label)
        l2n.connect(drawn, pin)
        regions[layers[metal]] = drawn
        regions[layers[f"{metal}.PIN"]] = pin
        conductors.append(drawn)
    for number in range(1, len(metals) + 1):
        name = f"V{number}"
        if name not in layers:
            continue
        via = l2n.make_polygon_layer(die.layout.layer(*layers[name]), name)
        l2n.connect(via)
        l2n.connect(conductors[number - 1], via)
        if number < len(conductors):
            l2n.connect(via, conductors[number])
        regions[layers[name]] = via
    l2n.extract_netlist()
    die.netlist = l2n
    die.regions = regions


def inner_point(polygon, dbu):
    if polygon.is_box():
        centre = polygon.bbox().center()
        return db.DPoint(centre.x * dbu, centre.y * dbu)
    piece = polygon.decompose_trapezoids()[0]
    points = list(piece.each_point())
    return db.DPoint(sum(point.x for point in points) / len(points) * dbu,
                     sum(point.y for point in points) / len(points) * dbu)


def seam_shapes(die, layers, metals, band, offset):
    """Conductor shapes of the die within band (die coordinates), moved by offset, each with its net."""
    groups = [(metal, [layers[metal], layers[f"{metal}.PIN"]]) for metal in metals]
    groups += [(name, [layers[name]]) for name in (f"V{number}" for number in range(1, len(metals) + 1)) if name in layers]
    found = []
    for group, specs in groups:
        for spec in specs:
            index = die.index(spec)
            if index is None:
                continue
            shapes = die.top.begin_shapes_rec_touching(index, band)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_text() and shape.polygon is not None:
                    polygon = shape.polygon.transformed(shapes.trans())
                    probe = inner_point(polygon, die.dbu)
                    net = die.netlist.probe_net(die.regions[spec], probe)
                    name = net.name if net is not None and net.name else None
                    found.append((group, polygon.moved(offset, 0), name, probe))
                shapes.next()
    return found


def candidates(west_shapes, east_shapes, size):
    """Pairs of shapes of one layer whose boxes touch, found through a grid of squares of the given size."""
    bins = defaultdict(list)

    def squares(box):
        return ((column, row) for column in range(box.left // size, box.right // size + 1)
                for row in range(box.bottom // size, box.top // size + 1))

    for index, entry in enumerate(east_shapes):
        for square in squares(entry[1].bbox()):
            bins[(entry[0], square)].append(index)
    for entry in west_shapes:
        box = entry[1].bbox()
        seen = set()
        for square in squares(box):
            for index in bins.get((entry[0], square), ()):
                if index not in seen and box.touches(east_shapes[index][1].bbox()):
                    seen.add(index)
                    yield entry, east_shapes[index]


def touching(first, second):
    if not first.bbox().touches(second.bbox()):
        return False
    if not (db.Region(first) & db.Region(second)).is_empty():
        return True
    return any(edge.coincident(other) for edge in first.each_edge() for other in second.each_edge())


# DRC

PROLOGUE = """\
# The sign-off runs the deck flat, so tiles and deep mode are switched off here, and the deck's
# thread count is capped at $seam_threads.
module DRC
  class DRCEngine
    alias_method :deck_threads, :threads
    def threads(count = nil)
      count ? deck_threads([count, $seam_threads.to_i].min) : deck_threads
    end
    def deep; end
    def tiles(*arguments); end
    def tile_borders(*arguments); end
  end
end
"""


def deck_layers(deck):
    text = read_text(deck)
    if "$in_gds" not in text or "$report_file" not in text:
        raise InputError(f"{deck}: takes no $in_gds or $report_file")
    layers = sorted({(int(layer), int(datatype)) for layer, datatype in
                     re.findall(r"\binput\(\s*(\d+)\s*,\s*(\d+)\s*\)", text)})
    if not layers:
        raise InputError(f"{deck}: no input layers found")
    return layers


def write_window(layout, cell, box, layers, path):
    """The window flat, because the deck reports a marker of a repeated cell once, at one instance."""
    clipped = layout.clip(cell.cell_index(), box)
    layout.flatten(clipped, -1, True)
    options = db.SaveLayoutOptions()
    options.format = "OASIS"
    options.oasis_compression_level = 2
    options.write_context_info = False
    options.select_cell(clipped)
    options.deselect_all_layers()
    for spec in layers:
        index = layout.find_layer(*spec)
        if index is not None:
            options.add_layer(index, layout.get_info(index))
    layout.write(path, options)
    layout.prune_cell(clipped, -1)


def rule_name(category):
    name = category.name().split(" :")[0].strip()
    if not name:
        name = category.description.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name or "(unnamed)"


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def count_markers(path, low, high):
    """Markers of each rule whose box lies wholly between x = low and high, and the rest."""
    report = rdb.ReportDatabase()
    try:
        report.load(path)
    except RuntimeError as error:
        raise InputError(f"{path}: marker database not readable: {error}")
    rules = {rule_name(category) for category in report.each_category()}
    if not rules:
        raise InputError(f"{path}: marker database without rules")
    placements = {}

    def place(cell_id):
        if cell_id not in placements:
            cell = report.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if not references:
                if cell.name() != report.top_cell_name:
                    raise InputError(f"{path}: markers in cell {cell.name()}, which stands nowhere in {report.top_cell_name}")
                placements[cell_id] = [db.DCplxTrans()]
            else:
                placements[cell_id] = [outer * reference.trans for reference in references
                                       for outer in place(reference.parent_cell_id)]
        return placements[cell_id]

    inside = Counter()
    outside = 0
    total = 0
    for item in report.each_item():
        rule = rule_name(report.category_by_id(item.category_id()))
        boxes = [value_box(value) for value in item.each_value()]
        if not boxes or any(part is None for part in boxes):
            raise InputError(f"{path}: a marker of {rule} has no shape")
        box = db.DBox()
        for part in boxes:
            box += part
        for trans in place(item.cell_id()):
            placed = box.transformed(trans)
            total += 1
            if placed.left >= low - 1e-9 and placed.right <= high + 1e-9:
                inside[rule] += 1
            else:
                outside += 1
    return total, inside, outside, rules


class DeckRun:
    def __init__(self, label, gds, deck, prologue, cache, out, version):
        self.label = label
        self.gds = gds
        self.key = sha256(file_sha256(gds), file_sha256(deck), PROLOGUE, version)
        self.cached = os.path.join(cache, f"{self.key}.lyrdb")
        self.report = os.path.join(out, f"{label}.lyrdb")
        self.log = os.path.join(out, f"{label}.log")
        self.deck = deck
        self.prologue = prologue
        self.process = None
        self.error = None
        self.seconds = None

    def from_cache(self):
        if not os.path.isfile(self.cached):
            return False
        shutil.copyfile(self.cached, self.report)
        with open(f"{self.cached}.seconds", encoding="utf-8") as source:
            self.seconds = float(source.read())
        return True

    def execute(self, threads, timeout):
        try:
            self.run(threads, timeout)
        except Exception as error:
            self.error = f"the deck did not run: {type(error).__name__}: {error}"

    def run(self, threads, timeout):
        started = time.time()
        with open(self.log, "w", encoding="utf-8") as log:
            self.process = subprocess.Popen(
                ["klayout", "-b", "-rd", f"seam_threads={threads}", "-rm", self.prologue, "-r", self.deck,
                 "-rd", f"in_gds={self.gds}", "-rd", f"report_file={self.report}"],
                stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            STARTED.append(self)
            try:
                self.process.wait(timeout)
            except subprocess.TimeoutExpired:
                os.killpg(self.process.pid, signal.SIGKILL)
                self.process.wait()
                self.error = f"the deck ran out of its {timeout} s, see {self.log}"
                return
        self.seconds = time.time() - started
        if self.process.returncode != 0:
            self.error = f"the deck ended with status {self.process.returncode}, see {self.log}"
        elif not os.path.isfile(self.report):
            self.error = f"the deck wrote no report, see {self.log}"
        else:
            with open(f"{self.cached}.seconds", "w", encoding="utf-8") as target:
                target.write(f"{self.seconds:.0f}\n")
            shutil.copyfile(self.report, f"{self.cached}.part")
            os.replace(f"{self.cached}.part", self.cached)


STARTED = []


def stop_decks():
    for run in STARTED:
        if run.process.poll() is None:
            os.killpg(run.process.pid, signal.SIGKILL)
            run.process.wait()


def run_decks(runs, budget, timeout):
    """Starts the runs that no earlier run answers, leaving one thread of the budget free."""
    waiting = [run for run in runs if not run.from_cache()]
    slots = max(1, min(len(waiting), budget - 1))
    threads = max(1, (budget - 1) // slots)
    pool = ThreadPoolExecutor(max_workers=slots)
    for run in waiting:
        pool.submit(run.execute, threads, timeout)
    return pool


# Report

class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def ok(self, text):
        self.passed += 1
        self.note(f"PASS {text}")

    def fail(self, text):
        self.failed += 1
        self.note(f"FAIL {text}")


def check(arguments, findings):
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(arguments.cache, exist_ok=True)
    for path in (arguments.lef, arguments.def_, arguments.gds, arguments.east_gds or arguments.gds, arguments.deck,
                 arguments.layer_map):
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")

    layers, metals = read_layer_map(arguments.layer_map)
    macro, (width, height), pins = read_lef(arguments.lef)
    die_area = read_def_die(arguments.def_)
    west = Die(arguments.gds, layers)
    east = west if not arguments.east_gds or arguments.east_gds == arguments.gds else Die(arguments.east_gds, layers)
    dbu = west.dbu
    if abs(east.dbu - dbu) > 1e-12:
        raise InputError(f"{east.path} has a database unit of {east.dbu}, {west.path} of {dbu}")
    step = int(round(width / dbu))
    shift = int(round(arguments.east_shift / dbu))
    findings.note(f"lane: {macro} R0 at (0, 0) and at ({(step + shift) * dbu:.3f}, 0), "
                  f"the width of {width:g} um from the LEF{' moved by %g um' % arguments.east_shift if shift else ''}")
    findings.note(f"west die {west.path}")
    findings.note(f"east die {east.path}")

    # Outlines
    views = {"LEF SIZE": (0.0, 0.0, width, height), "DEF DIEAREA": die_area}
    for role, die in (("west", west), ("east", east)):
        box = die.outline
        views[f"GDS outline of the {role} die"] = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    reference = views["LEF SIZE"]
    disagree = [name for name, box in views.items() if any(abs(a - b) > dbu / 2 for a, b in zip(box, reference))]
    if disagree:
        findings.fail(f"outline: {', '.join(disagree)} differ from the LEF SIZE {width:g} x {height:g} um: " +
                      "; ".join(f"{name} {' '.join('%g' % value for value in views[name])}" for name in disagree))
    else:
        findings.ok(f"outline: LEF SIZE, DEF DIEAREA and both GDS outlines are {width:g} x {height:g} um from (0, 0)")
    west_box = west.outline
    east_box = east.outline.moved(step + shift, 0)
    overlap = west_box & east_box
    if not overlap.empty() and overlap.area() > 0:
        findings.fail(f"outline: the dies overlap by {overlap.width() * dbu:.3f} um "
                      f"(west die to x = {west_box.right * dbu:.3f}, east die from x = {east_box.left * dbu:.3f})")
    elif east_box.left > west_box.right:
        findings.fail(f"outline: a gap of {(east_box.left - west_box.right) * dbu:.3f} um between the dies, which must abut")
    elif west_box.bottom != east_box.bottom or west_box.top != east_box.top:
        findings.fail("outline: the dies stand at different heights")
    else:
        findings.ok(f"outline: the dies abut at x = {west_box.right * dbu:.3f} um without overlap")

    # Pins
    sides = edge_pins(pins, width)
    check_pins(west, "west", sides, layers, findings)
    if east is not west:
        check_pins(east, "east", sides, layers, findings)

    # DRC windows
    version = subprocess.run(["klayout", "-v"], capture_output=True, text=True)
    if version.returncode != 0:
        raise InputError(f"klayout -v ended with status {version.returncode}")
    deck_specs = deck_layers(arguments.deck)
    prologue = os.path.join(arguments.out, "deck_prologue.rb")
    with open(prologue, "w", encoding="utf-8") as target:
        target.write(PROLOGUE)
    half = int(round(arguments.half_width / dbu))
    pair = db.Layout()
    pair.dbu = dbu
    pair.read(west.path)
    west_cell = pair.cell(west.top.name)
    east_cell = pair.create_cell(f"{east.top.name}_east")
    east_cell.copy_tree(east.top)
    lane = pair.create_cell("seam_pair")
    lane.insert(db.CellInstArray(west_cell.cell_index(), db.Trans(0, 0)))
    lane.insert(db.CellInstArray(east_cell.cell_index(), db.Trans(step + shift, 0)))
    # Each lone window comes from a layout read afresh, so that the flattened window is written in
    # the same order whatever was clipped before, and a run can find it among the earlier ones.
    lone = {}
    for role, die in (("west", west), ("east", east)):
        lone[role] = db.Layout()
        lone[role].read(die.path)
    windows = [("west", lone["east"], lone["east"].top_cell(), 0), ("east", lone["west"], lone["west"].top_cell(), step),
               ("seam", pair, lane, step)]
    runs = []
    limits = {}
    for label, layout, cell, edge in windows:
        path = os.path.join(arguments.out, f"{label}.oas")
        window = db.Box(edge - half, 0, edge + half, int(round(height / dbu)))
        write_window(layout, cell, window, deck_specs, path)
        limits[label] = ((edge - half) * dbu + arguments.margin, (edge + half) * dbu - arguments.margin)
        runs.append(DeckRun(label, path, arguments.deck, prologue, arguments.cache, arguments.out, version.stdout))
    findings.note(f"windows: {2 * arguments.half_width:g} x {height:g} um, clipped with KLayout's Layout.clip and "
                  f"flattened, on the deck's {len(deck_specs)} input layers; a marker counts when its box lies "
                  f"wholly inside the window less {arguments.margin:g} um at each clipped side")

    # Connectivity, while the deck runs
    pool = run_decks(runs, arguments.threads, arguments.timeout)
    extract(west, layers, metals, 1)
    extract(east, layers, metals, 1)
    band = int(round(arguments.band / dbu)) + abs(shift)
    west_shapes = seam_shapes(west, layers, metals, db.Box(step - band, 0, step, west.outline.top), 0)
    east_shapes = seam_shapes(east, layers, metals, db.Box(0, 0, band, east.outline.top), step + shift)
    touches = [(group, name, other_name, probe, other_probe)
               for (group, polygon, name, probe), (_, other, other_name, other_probe)
               in candidates(west_shapes, east_shapes, int(round(1.0 / dbu))) if touching(polygon, other)]
    bits_out = {bus_bit(name)[1] for name, _, _ in sides["east"] if bus_bit(name)[0] == SENDER}
    bits_in = {bus_bit(name)[1] for name, _, _ in sides["west"] if bus_bit(name)[0] == RECEIVER}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not bits_out or bits_out != bits_in:
        findings.fail(f"overlap bus: the LEF has {len(bits_out)} {SENDER} bits on the east edge and "
                      f"{len(bits_in)} {RECEIVER} bits on the west edge")
    axi_senders = {name: partner(name) for name, _, _ in sides["east"] if is_axi(name) and partner(name)}
    joined = defaultdict(set)
    axi_joined = defaultdict(set)
    wrong = []
    supply_pairs = Counter()
    for group, name, other_name, probe, other_probe in touches:
        base, bit = bus_bit(name or "")
        other_base, other_bit = bus_bit(other_name or "")
        if base == SENDER and other_base == RECEIVER and bit is not None:
            joined[bit].add(other_bit)
            if bit == other_bit:
                continue
        elif name in axi_senders and other_name and is_axi(other_name):
            axi_joined[name].add(other_name)
            if other_name == axi_senders[name]:
                continue
        elif name and name == other_name and name in supplies:
            supply_pairs[name] += 1
            continue
        wrong.append((group, name, other_name, probe))
    good = 0
    for bit in sorted(bits_out | bits_in):
        if joined.get(bit) == {bit}:
            good += 1
        elif not joined.get(bit):
            findings.fail(f"overlap bit {bit}: {SENDER}[{bit}] of the west die touches nothing of the east die")
        elif bit not in joined[bit]:
            others = ", ".join(f"{RECEIVER}[{other}]" for other in sorted(joined[bit]))
            findings.fail(f"overlap bit {bit}: {SENDER}[{bit}] of the west die touches {others} of the east die, "
                          f"not {RECEIVER}[{bit}]")
        else:
            others = ", ".join(f"{RECEIVER}[{other}]" for other in sorted(joined[bit] - {bit}))
            findings.fail(f"overlap bit {bit}: {SENDER}[{bit}] of the west die touches {others} of the east die "
                          f"beside {RECEIVER}[{bit}]")
    total_bits = len(bits_out | bits_in)
    if good == total_bits and total_bits:
        findings.ok(f"overlap bus: {good} of {total_bits} bits touch across the seam, {SENDER}[i] of the west die "
                    f"on {RECEIVER}[i] of the east die, on {', '.join(sorted({touch[0] for touch in touches}))}")
    else:
        findings.fail(f"overlap bus: {good} of {total_bits} bits touch across the seam bit for bit")

    # AXI and its reset, by name
    west_names = list(dict.fromkeys(name for name, _, _ in sides["west"]))
    east_names = list(dict.fromkeys(name for name, _, _ in sides["east"]))
    without_sender = [name for name in west_names if is_axi(name) and name not in axi_senders.values()]
    axi_good = 0
    for name, expected in axi_senders.items():
        found = axi_joined.get(name)
        if found == {expected}:
            axi_good += 1
        elif not found:
            findings.fail(f"AXI bit {name}: {name} of the west die touches nothing of the east die")
        elif expected not in found:
            findings.fail(f"AXI bit {name}: {name} of the west die touches {', '.join(sorted(found))} of the east die, "
                          f"not {expected}")
        else:
            findings.fail(f"AXI bit {name}: {name} of the west die touches {', '.join(sorted(found - {expected}))} of "
                          f"the east die beside {expected}")
    axi_total = len(axi_senders) + len(without_sender)
    if axi_total and axi_good == axi_total:
        rects = [rect for name, _, rect in sides["west"] if is_axi(name)]
        groups = sorted({touch[0] for touch in touches if touch[1] in axi_senders})
        findings.ok(f"AXI bits: {axi_good} of {axi_total} touch their partners, {AXI_SENDER}*[i] of the west die on "
                    f"{AXI_RECEIVER}*[i] of the east die and {RESET_SENDER} on {RESET_RECEIVER}, on {', '.join(groups)}, "
                    f"from y = {min(rect[1] for rect in rects):g} to {max(rect[3] for rect in rects):g} um")
    else:
        findings.fail(f"AXI bits: {axi_good} of {axi_total} touch their partners")
    from_top = sorted(((rect[3], name) for name, _, rect in sides["west"] if is_axi(name)), reverse=True)
    findings.note(f"     west edge's AXI pins from the top: {', '.join(name_ranges(name for _, name in from_top))}")

    # Pins without a partner on the other edge
    lone_west = [name for name in west_names if name not in {partner(other) for other in east_names}]
    lone_east = [name for name in east_names if partner(name) not in west_names]
    if lone_west:
        findings.fail(f"edge partners: west edge pins without a partner on the east edge ({len(lone_west)}): "
                      f"{', '.join(name_ranges(lone_west))}")
    if lone_east:
        findings.fail(f"edge partners: east edge pins without a partner on the west edge ({len(lone_east)}): "
                      f"{', '.join(name_ranges(lone_east))}")
    if not lone_west and not lone_east:
        findings.ok(f"edge partners: each of the {len(west_names)} pins of the west edge has its partner on the east "
                    f"edge, and each of the {len(east_names)} of the east edge its partner on the west edge")

    places = defaultdict(list)
    for group, name, other_name, probe in wrong:
        places[(group, name, other_name)].append(probe)
    for (group, name, other_name), probes in places.items():
        findings.fail(f"other nets: {name or 'an unlabelled net'} of the west die touches "
                      f"{other_name or 'an unlabelled net'} of the east die on {group}, {len(probes)} shape pairs "
                      f"from ({probes[0].x:.3f}, {probes[0].y:.3f})")
    if not wrong:
        findings.ok(f"other nets: {len(west_shapes)} conductor shapes of the west die and {len(east_shapes)} of the "
                    f"east die stand within {band * dbu:g} um of the seam, and no shape touches one of another net")
    mixed = Counter((name or "an unlabelled net", other_name or "an unlabelled net") for _, name, other_name, _ in wrong
                    if name in supplies or other_name in supplies)
    if mixed:
        findings.fail(f"supply: supply shapes meet another net across the seam ("
                      f"{', '.join(f'{name} on {other} {count} times' for (name, other), count in sorted(mixed.items()))})")
    elif supply_pairs:
        findings.ok(f"supply: shapes meet across the seam net for net only "
                    f"({', '.join(f'{name} {count}' for name, count in sorted(supply_pairs.items()))})")
    else:
        findings.ok(f"supply: no {' or '.join(sorted(supplies))} shape meets the other die at the seam")

    # Marker counts
    pool.shutdown(wait=True)
    counts = {}
    checked = {}
    for run in runs:
        if run.error:
            findings.fail(f"drc {run.label}: {run.error}")
            continue
        try:
            total, inside, outside, names = count_markers(run.report, *limits[run.label])
        except InputError as error:
            findings.fail(f"drc {run.label}: {error}")
            if run.process is None:
                os.remove(run.cached)
            continue
        checked[run.label] = names
        if total == 0:
            findings.fail(f"drc {run.label}: no marker parsed from {run.report}")
            continue
        counts[run.label] = inside
        findings.ok(f"drc {run.label}: {total} markers, {sum(inside.values())} counted in {len(inside)} rules, "
                    f"{outside} at the clipped sides left out, the deck's run {run.seconds:.0f} s"
                    f"{' (same window as an earlier run)' if run.seconds is not None and run.process is None else ''}")
    if len(counts) == 3:
        rules = sorted(set(counts["west"]) | set(counts["east"]) | set(counts["seam"]))
        findings.note(f"     {'    rule':32} {'west':>7} {'east':>7} {'sum':>7} {'seam':>7}")
        worse = []
        for rule in rules:
            west_count, east_count, seam_count = (counts[label][rule] for label in ("west", "east", "seam"))
            row = f"drc {rule:28} {west_count:7d} {east_count:7d} {west_count + east_count:7d} {seam_count:7d}"
            if west_count == 0 and east_count == 0 and seam_count:
                findings.fail(f"{row}  new at the seam")
                worse.append(rule)
            elif seam_count > west_count + east_count:
                findings.fail(f"{row}  over the sum")
                worse.append(rule)
            else:
                findings.ok(row)
        if worse:
            findings.fail(f"drc: the seam adds markers beyond the two lone edges in {len(worse)} rules ({', '.join(worse)})")
        else:
            clean = len(checked["seam"] - set(rules))
            findings.ok(f"drc: the seam adds no rule and no marker beyond the two lone edges ({len(rules)} rules with "
                        f"markers, {clean} rules of the deck with none counted)")
    findings.note(f"run time {time.time() - started:.0f} s")


def swap(arguments):
    """Exchanges two label strings in the GDS stream itself, so that all else stays byte for byte."""
    with open(arguments.gds, "rb") as source:
        stream = bytearray(source.read())
    first, second = (label.encode() for label in arguments.label)
    if len(first) != len(second):
        raise InputError(f"labels {arguments.label[0]} and {arguments.label[1]} differ in length")
    found = {first: [], second: []}
    position = 0
    in_text = False
    while position + 4 <= len(stream):
        length = int.from_bytes(stream[position:position + 2], "big")
        kind = stream[position + 2]
        if length < 4:
            raise InputError(f"{arguments.gds}: record of length {length} at byte {position}")
        if kind == 0x0C:
            in_text = True
        elif kind == 0x11:
            in_text = False
        elif kind == 0x19 and in_text:
            value = bytes(stream[position + 4:position + length]).rstrip(b"\0")
            if value in found:
                found[value].append(position + 4)
        elif kind == 0x04:
            break
        position += length
    if any(len(places) != 1 for places in found.values()):
        raise InputError(f"{arguments.gds}: labels {arguments.label[0]} and {arguments.label[1]} found "
                         f"{len(found[first])} and {len(found[second])} times, not once each")
    stream[found[first][0]:found[first][0] + len(first)] = second
    stream[found[second][0]:found[second][0] + len(second)] = first
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "wb") as target:
        target.write(stream)
    print(f"seam as drawn: {arguments.out} is {arguments.gds} with the labels {arguments.label[0]} and "
          f"{arguments.label[1]} swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow = os.environ.get("FLOW_HOME", "")
    layer_map = os.path.join(flow, "platforms/asap7/KLayout/asap7.lyt")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="the seam of two abutted clusters")
    run.add_argument("--lef", required=True)
    run.add_argument("--def", dest="def_", required=True)
    run.add_argument("--gds", required=True, help="the cluster, west of the seam and by default east of it too")
    run.add_argument("--east-gds", help="another GDS for the cluster east of the seam")
    run.add_argument("--east-shift", type=float, default=0.0, help="um by which the east cluster is moved east")
    run.add_argument("--deck", default=os.path.join(flow, "platforms/asap7/drc/asap7.lydrc"))
    run.add_argument("--layer-map", default=layer_map)
    run.add_argument("--out", required=True)
    run.add_argument("--cache", required=True, help="reports of earlier runs, by window and deck")
    run.add_argument("--half-width", type=float, default=10.0)
    run.add_argument("--margin", type=float, default=1.0)
    run.add_argument("--band", type=float, default=1.0)
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=1800)
    fault = commands.add_parser("swap", help="a copy of the GDS with two labels swapped")
    fault.add_argument("--gds", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--label", nargs=2, required=True)
    arguments = parser.parse_args()

    if arguments.command == "swap":
        try:
            swap(arguments)
        except InputError as error:
            print(f"FAIL swap: {error}")
            sys.exit(1)
        return

    findings = Findings()
    try:
        check(arguments, findings)
    except InputError as error:
        findings.fail(f"seam as drawn: {error}")
    except Exception as error:
        findings.fail(f"seam as drawn: the check ended early: {type(error).__name__}: {error}")
    finally:
        stop_decks()
    if findings.failed:
        verdict = f"seam as drawn: FAIL, {findings.failed} of {findings.failed + findings.passed} findings failed"
    else:
        verdict = f"seam as drawn: PASS, {findings.passed} findings"
    findings.note(verdict)
    if os.path.isdir(arguments.out):
        with open(os.path.join(arguments.out, "report.txt"), "w", encoding="utf-8") as target:
            target.write("\n".join(findings.lines) + "\n")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
