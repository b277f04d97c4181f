#!/usr/bin/env python3
"""Top-level buses of the routed cluster against the table of the specification's bus plan."""
import argparse
import os
import re

from check_report import Report, ReportError, Verdicts, session_status

# A layer or region with more than USED of a bus's length must be in the table, and one that the
# table names must carry at least LISTED of it. Between the two the table may go either way, so
# that a few percent of jogs and pin landings neither force nor forbid a mention.
USED = 0.05
LISTED = 0.01

BUSES = {
    "windows": "windows",
    "outputs": "outputs",
    "overlap in": "overlap_in",
    "overlap out": "overlap_out",
    "gradient fan-in": "gradient",
    "broadcast and control": "broadcast",
    "axi and configuration": "axi",
    "axi forward": "forward",
    "samples": "samples",
    "clock": "clock",
    "reset": "reset",
    "scan enable": "scan_enable",
    "scan chains": "scan_chains",
}
REGIONS = {
    "south_strip": "south strip",
    "north_strip": "north strip",
    "channel": "channel",
    "west_end": "west end",
    "east_end": "east end",
    "over_slices": "over the slices",
}
FEEDTHROUGH_WORDS = "through the slices"
COLUMNS = {
    "bus": "bus",
    "width": "width",
    "stations": "stations",
    "layers": "layers",
    "route": "route",
    "feedthroughs": "feedthroughs",
    "setup": "setup",
    "hold": "hold",
    "slew": "slew",
}
# Scan chains are timed in shift mode, at all their loads. Every other bus is taken from
# functional mode without the scan inputs that share its drivers.
SHIFT_BUSES = {"scan_chains"}

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of layout.txt and MODE_CORNER.buses")
parser.add_argument("--plan", required=True, help="specification holding the section Bus plan")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--slices", type=int, required=True)
args = parser.parse_args()

verdicts = Verdicts("bus table")


class TableError(Exception):
    pass


def bus_plan_table(path):
    """Rows of the first list-table in section Bus plan, as dictionaries by column keyword."""
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as source:
        lines = source.read().split("\n")
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == "Bus plan" and re.fullmatch(r"[-=~^\"'`#*+]{8,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise TableError(f"{path} has no section 'Bus plan'")
    underline = lines[start - 1].strip()[0]
    end = len(lines)
    for number in range(start, len(lines) - 1):
        following = lines[number + 1].strip()
        if lines[number].strip() and following and set(following) == {underline} \
                and len(following) >= len(lines[number].strip()):
            end = number
            break
    section = lines[start:end]
    try:
        table = next(number for number, line in enumerate(section) if line.strip() == ".. list-table::")
    except StopIteration:
        raise TableError(f"{path}: section 'Bus plan' has no list-table")

    rows = []
    cell = None
    for line in section[table + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            if rows and not stripped and cell is not None:
                cell = None
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
            cell = rows[-1]
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
            cell = rows[-1]
        elif rows and cell is not None:
            rows[-1][-1] += " " + stripped
        else:
            raise TableError(f"{path}: unparsed line in the bus table: {stripped}")
    if len(rows) < 2:
        raise TableError(f"{path}: the bus table has no rows")

    header = [text.lower() for text in rows[0]]
    places = {}
    for key, word in COLUMNS.items():
        found = [index for index, text in enumerate(header) if text.startswith(word) or f" {word}" in f" {text}"]
        if len(found) != 1:
            raise TableError(f"{path}: the bus table has {len(found)} columns for '{word}', not one")
        places[key] = found[0]
    table_rows = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise TableError(f"{path}: row '{row[0]}' has {len(row)} cells, not {len(header)}")
        name = row[places["bus"]].strip().lower()
        if name not in BUSES:
            raise TableError(f"{path}: the bus table names an unknown bus '{row[places['bus']]}'")
        table_rows[BUSES[name]] = {key: row[place] for key, place in places.items()}
    return table_rows


def stations_of(text):
    match = re.match(r"\s*(\d+)(?:\s+to\s+(\d+))?\b", text)
    if not match:
        raise TableError(f"stations '{text}' begin with no count")
    low = int(match.group(1))
    return low, int(match.group(2)) if match.group(2) else low


def number_of(text, what):
    text = text.strip()
    if text.lower() in ("none", "n/a"):
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{what} '{text}' is no number")


def share_text(shares):
    return ", ".join(f"{name} {share * 100:.0f}%" for name, share in
                     sorted(shares.items(), key=lambda item: -item[1]) if share >= 0.005)


# measurements
try:
    layout = Report(os.path.join(args.dir, "layout.txt"), os.path.join(args.dir, "layout.log"))
    status = session_status(os.path.join(args.dir, "layout.status"))
    if status != 0:
        raise ReportError(f"the layout session ended with status {status}")
    slices = int(layout.number("slices"))
    unclassified = int(layout.number("unclassified_links"))
    intrusions = int(layout.number("intrusions"))
    lengths = {}
    for bus, layer, region, value in layout.all("length"):
        lengths.setdefault(bus, {})[(layer, region)] = float(value)
    stations = {}
    for fields in layout.all("stations"):
        stations[fields[0]] = None if fields[1] == "none" else (int(fields[1]), int(fields[2]))
    nets = {fields[0]: int(fields[1]) for fields in layout.all("nets")}
    links = {fields[0]: int(fields[1]) for fields in layout.all("links")}
    # wires across the line between the two ends of a crossing, for a bus that has such ends
    wires = {fields[0]: int(fields[1]) for fields in layout.all("wires")}
    feedthroughs = {}
    outside = []
    for slice_name, net, where, buses in layout.all("feedthrough"):
        for bus in buses.split(","):
            feedthroughs.setdefault(bus, {}).setdefault(slice_name, set()).add(net)
        if buses == "none":
            outside.append(f"{net} in {slice_name} ({where})")
    copies = [fields[0] for fields in layout.all("feedthroughs")]
except (ReportError, ValueError, IndexError) as error:
    verdicts.judge("load layout", False, str(error))
    verdicts.finish()

timing = {}
load_faults = []
for mode in args.modes:
    for corner in args.corners:
        stem = os.path.join(args.dir, f"{mode}_{corner}")
        try:
            Report(stem + ".txt", stem + ".log")
            status = session_status(stem + ".status")
            if status != 0:
                raise ReportError(f"the {mode} {corner} session ended with status {status}")
            table = Report(stem + ".buses", stem + ".log")
            for fields in table.all("bus"):
                if len(fields) != 9:
                    raise ReportError(f"{stem}.buses: unparsed line 'bus {' '.join(fields)}'")
                bus, _, missing = fields[:3]
                if int(missing):
                    raise ReportError(f"{stem}.buses: {missing} nets of {bus} are not in the netlist")
                values = [None if value == "none" else float(value) for value in fields[3:8]]
                timing[(bus, mode, corner)] = dict(zip(("setup", "hold", "scan_setup", "scan_hold", "slew"), values))
        except (ReportError, ValueError) as error:
            load_faults.append(str(error))
verdicts.judge("load timing", not load_faults, "; ".join(load_faults) if load_faults else
               f"bus tables of {len(args.modes) * len(args.corners)} flat sessions")
if load_faults:
    verdicts.finish()


def timed(bus, side):
    mode = "shift" if bus in SHIFT_BUSES else "func"
    corner = "SS" if side == "setup" else "FF"
    key = (bus, mode, corner)
    if key not in timing:
        raise ReportError(f"no {mode} {corner} timing of {bus}")
    return timing[key][f"scan_{side}" if bus in SHIFT_BUSES else side]


def worst_slew(bus):
    values = [value["slew"] for (name, _, corner), value in timing.items()
              if name == bus and corner == "SS" and value["slew"] is not None]
    return max(values) if values else None


# measured table
measured = {}
print(f"{'bus':<12} {'nets':>5} {'links':>5} {'wires':>5} {'um':>8} {'stations':>8} {'ft':>3} {'setup':>7} "
      f"{'hold':>6} {'slew':>6}  layers; regions")
for bus in BUSES.values():
    by_layer = {}
    by_region = {}
    for (layer, region), value in lengths.get(bus, {}).items():
        by_layer[layer] = by_layer.get(layer, 0.0) + value
        by_region[region] = by_region.get(region, 0.0) + value
    total = sum(by_layer.values())
    layer_share = {layer: value / total for layer, value in by_layer.items()} if total else {}
    region_share = {REGIONS.get(region, region): value / total for region, value in by_region.items()} if total else {}
    through = max((len(names) for names in feedthroughs.get(bus, {}).values()), default=0)
    try:
        setup, hold = timed(bus, "setup"), timed(bus, "hold")
    except ReportError as error:
        verdicts.judge(f"timing {bus}", False, str(error))
        setup = hold = None
    slew = worst_slew(bus)
    measured[bus] = dict(total=total, layers=layer_share, regions=region_share, through=through,
                         stations=stations.get(bus), setup=setup, hold=hold, slew=slew)
    span = stations.get(bus)
    span_text = "none" if span is None else (f"{span[0]}" if span[0] == span[1] else f"{span[0]}-{span[1]}")
    show = lambda value: "none" if value is None else f"{value:.1f}"
    print(f"{bus:<12} {nets.get(bus, 0):>5} {links.get(bus, 0):>5} {wires.get(bus, '-'):>5} {total:>8.0f} "
          f"{span_text:>8} {through:>3} {show(setup):>7} {show(hold):>6} {show(slew):>6}  "
          f"{share_text(layer_share)}; {share_text(region_share)}")
print()

# judgements
verdicts.judge("slices", slices == args.slices and len(copies) == args.slices,
               f"{slices} slice copies in the routed top, {args.slices} expected")
verdicts.judge("classes", unclassified == 0,
               f"{unclassified} links on a top port or slice pin belong to no bus" if unclassified else
               "every net on a top port or slice pin belongs to a bus")
verdicts.judge("landings", intrusions == 0,
               f"{intrusions} shapes below M6 inside a slice outline beyond the landing on its pin"
               if intrusions else "below M6 the top's wires enter a slice outline only on its pins")
verdicts.judge("feedthroughs outside the buses", not outside,
               "; ".join(outside[:5]) if outside else "no net outside the buses crosses a slice")

try:
    plan = bus_plan_table(args.plan)
except TableError as error:
    verdicts.judge("load table", False, str(error))
    verdicts.finish()

for bus in BUSES.values():
    if bus not in plan:
        verdicts.judge(f"row {bus}", False, "the bus table has no row for it")
missing = [bus for bus in BUSES.values() if measured[bus]["total"] == 0]
verdicts.judge("measured buses", not missing,
               f"no routed wire for {', '.join(missing)}" if missing else "every bus has routed wire")

for bus, row in plan.items():
    found = measured[bus]
    try:
        listed_layers = set(re.findall(r"\bM\d+\b", row["layers"]))
        listed_regions = {name for name in REGIONS.values() if name in row["route"].lower()}
        listed_through = FEEDTHROUGH_WORDS in row["route"].lower()
        listed_stations = stations_of(row["stations"])
        listed_feedthroughs = number_of(row["feedthroughs"], "feedthroughs")
        listed_timing = {key: number_of(row[key], key) for key in ("setup", "hold", "slew")}
    except TableError as error:
        verdicts.judge(f"row {bus}", False, str(error))
        continue

    faults = []
    for layer, share in sorted(found["layers"].items()):
        if share > USED and layer not in listed_layers:
            faults.append(f"{layer} carries {share * 100:.0f}% and is not listed")
    for layer in sorted(listed_layers):
        share = found["layers"].get(layer, 0.0)
        if share < LISTED:
            faults.append(f"{layer} is listed and carries {share * 100:.1f}%")
    verdicts.judge(f"layers {bus}", not faults, "; ".join(faults) if faults else
                   f"{', '.join(sorted(listed_layers))} listed, measured {share_text(found['layers'])}")

    faults = []
    for region, share in sorted(found["regions"].items()):
        if share > USED and region not in listed_regions:
            faults.append(f"{region} carries {share * 100:.0f}% and is not named")
    for region in sorted(listed_regions):
        share = found["regions"].get(region, 0.0)
        if share < LISTED:
            faults.append(f"{region} is named and carries {share * 100:.1f}%")
    if listed_through != (found["through"] > 0):
        faults.append(f"the route {'names' if listed_through else 'leaves out'} feedthroughs, "
                      f"and {found['through']} nets feed through a slice copy")
    verdicts.judge(f"route {bus}", not faults, "; ".join(faults) if faults else
                   f"measured {share_text(found['regions'])}")

    # A bus measured in wires gives their count at the head of its width, and the check holds it
    # to the count.
    listed_wires = re.match(r"\s*(\d[\d,]*)\s+wires\b", row["width"])
    if bus in wires or listed_wires:
        if not listed_wires:
            verdicts.judge(f"wires {bus}", False, f"the width '{row['width']}' gives no count of wires, "
                           f"measured {wires[bus]}")
        elif bus not in wires:
            verdicts.judge(f"wires {bus}", False, "the layout report counts no wires of this bus")
        else:
            count = int(listed_wires.group(1).replace(",", ""))
            verdicts.judge(f"wires {bus}", count == wires[bus],
                           f"table {count}, measured {wires[bus]} links across the line between its ends")

    span = found["stations"] or (0, 0)
    verdicts.judge(f"stations {bus}", listed_stations == span,
                   f"table {listed_stations[0]} to {listed_stations[1]}, measured {span[0]} to {span[1]}"
                   if listed_stations != span else
                   f"{span[0] if span[0] == span[1] else f'{span[0]} to {span[1]}'} registers along the bus")

    through = listed_feedthroughs if listed_feedthroughs is not None else 0
    verdicts.judge(f"feedthroughs {bus}", through == found["through"],
                   f"table {through:.0f}, measured {found['through']} nets through one slice copy")

    # Slack and slew change with every layout, so the table's figures are compared but not judged.
    for key in ("setup", "hold", "slew"):
        listed, value = listed_timing[key], found[key]
        if (listed is None) != (value is None) or (value is not None and abs(listed - value) > 0.05):
            verdicts.note(f"{bus}: {key} {'none' if listed is None else listed} ps in the table, "
                          f"{'none' if value is None else f'{value:.1f}'} ps measured")

verdicts.note(f"measured in {args.dir}, table from {args.plan}")
verdicts.finish()
