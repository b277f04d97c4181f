#!/usr/bin/env python3
"""Spare cells of a level's final DEF: groups against the mix, the registers' distance to them, ties."""
import argparse
import collections
import os
import re
import sys

from check_report import Verdicts
from spare_reach import ReachError, reach

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
# Registers are flops. Clock gates and latches are not.
REGISTER = re.compile(r"(DFF|SDF)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_OR_SCAN_PIN = re.compile(r"(clk|axi_clk|scan_\w+)(\[\d+\])?$")
REGISTER_CLOCK_OR_SCAN = {"CLK", "SE", "SI"}
TIES = {"tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R"}
TIE_CELL = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_")
USED_UNIT = "spare cells in use"
SWAPPED = {"E", "W", "FE", "FW"}
LISTED = 4


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def read_lefs(paths):
    """Size, class and pin directions of every macro; power pins are left out."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                cells[macro] = {"size": None, "block": False, "pins": {}}
            elif macro is None or not words:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = "INPUT"
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin] = words[1]
            elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                cells[macro]["pins"].pop(pin)
                pin = None
            elif pin is None and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[:2] == ["CLASS", "BLOCK"]:
                cells[macro]["block"] = True
    return cells


def read_def(path):
    """Components with their placement in um, and the connections of every net."""
    components, nets = {}, {}
    units, section, statement, net = None, None, [], None
    counts = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                counts[section] = int(words[1])
            continue
        if words == ["END", section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
            if statement[0] != "-" or len(statement) < 4:
                raise InputError(f"{path} line {number}: cannot read the component '{' '.join(statement)}'")
            components[statement[1]] = (statement[2], placed and (int(placed[1]) / units, int(placed[2]) / units,
                                                                  placed[3]))
            statement = []
            continue

        # nets: the connections come before the first + or the closing ;
        if words[0] == "-":
            net = words[1]
            nets[net] = []
            words = words[2:]
        elif net is None:
            continue
        while words and words[0] == "(":
            if len(words) < 4 or words[3] != ")":
                raise InputError(f"{path} line {number}: cannot read the connections of net {net}")
            nets[net].append((words[1], words[2].replace("\\", "")))
            words = words[4:]
        if words:
            if words[0] not in ("+", ";"):
                raise InputError(f"{path} line {number}: cannot read the connections of net {net}")
            net = None

    if units is None or section is not None or set(counts) != {"COMPONENTS", "NETS"}:
        raise InputError(f"{path} lacks its units, COMPONENTS or NETS, or ends inside a section")
    if (len(components), len(nets)) != (counts["COMPONENTS"], counts["NETS"]):
        raise InputError(f"{path} holds {len(components)} components and {len(nets)} nets, "
                         f"its headers {counts['COMPONENTS']} and {counts['NETS']}")
    strays = {instance for pins in nets.values() for instance, _ in pins if instance != "PIN"} - set(components)
    if strays:
        raise InputError(f"{path} connects instances that it does not place: {listed(strays)}")
    return components, nets


def read_mix(path):
    rows = [line.split("\t") for line in read_lines(path)]
    if not rows or rows[0] != ["kind", "master", "count"] or any(len(row) != 3 for row in rows[1:]):
        raise InputError(f"{path} is not a table of kind, master and count")
    try:
        return {kind: (master, int(count)) for kind, master, count in rows[1:]}
    except ValueError as error:
        raise InputError(f"{path}: {error}")


def read_used(path):
    """Spare cells of a table of cells that an ECO took into use: gate, master and pins by cell."""
    rows = [line.split("\t") for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["gate", "cell", "master", "pins"] or any(len(row) != 4 for row in rows[1:]):
        raise InputError(f"{path} is not a table of gate, cell, master and pins")
    used = {}
    for gate, cell, master, pins in rows[1:]:
        if gate == "-":
            continue
        if cell in used:
            raise InputError(f"{path} names {cell} twice")
        try:
            used[cell] = (gate, master, dict(pin.split("=") for pin in pins.split()))
        except ValueError:
            raise InputError(f"{path}: the pins of {cell} are not PIN=NET")
    return used


def listed(items):
    items = sorted(items)
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return "; ".join(items[:LISTED]) + more


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["eq_slice", "eq_cluster"])
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
parser.add_argument("--mix", required=True, help="the level's spare_mix.tsv")
parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--output", required=True)
parser.add_argument("--distances", help="also write every register's distance to its nearest complete group here")
parser.add_argument("--used", help="table of the spare cells that an ECO took into use (gate, cell, master, pins)")
args = parser.parse_args()


class Both:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
sys.stdout = Both(sys.stdout, open(args.output, "w"))
level = args.level
verdicts = Verdicts(f"spare report {level}")
print(f"Spare cells of {level} in {args.layout}")

try:
    mix = read_mix(args.mix)
    cells = read_lefs(args.lef)
    components, nets = read_def(args.layout)
    distance_limit, derivation = reach(level, args.kit, args.mix)
    unknown = sorted({master for master, _ in components.values() if master not in cells})
    if unknown:
        raise InputError(f"no LEF describes {listed(unknown)}")
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    if not spares:
        raise InputError(f"{args.layout} holds no spare cell")
    used = read_used(args.used) if args.used else {}
except (InputError, ReachError, ValueError, IndexError) as error:
    verdicts.judge(f"input {level}", False, str(error))
    verdicts.finish()

print("\n".join(derivation))


def centre(name):
    master, placed = components[name]
    x, y, orientation = placed
    width, height = cells[master]["size"]
    if orientation in SWAPPED:
        width, height = height, width
    return x + width / 2, y + height / 2


def direction(instance, pin):
    if instance == "PIN":
        return "PORT"
    return cells[components[instance][0]]["pins"].get(pin)


# groups and kinds
patterns = [(kind, re.compile(rf"{kind}_?\d+$")) for kind in sorted(mix, key=len, reverse=True)]
groups = collections.defaultdict(lambda: collections.defaultdict(list))
ties = {name for name, (master, _) in spares.items() if master in TIES.values()}
unnamed, misfits, unplaced = [], [], []
taken = collections.defaultdict(collections.Counter)
group_of = {}
for name, (master, placed) in sorted(spares.items()):
    found = SPARE.match(name)
    kind = found and (found[2] if found[2] in TIES else next(
        (kind for kind, pattern in patterns if pattern.match(found[2])), None))
    if not kind:
        unnamed.append(name)
        continue
    expected = TIES[kind] if kind in TIES else mix[kind][0]
    if master != expected:
        misfits.append(f"{name} is a {master}, the mix has {expected}")
        continue
    if placed is None:
        unplaced.append(name)
        continue
    group_of[name] = found[1]
    # A cell in use leaves its group, which then counts as complete with the mix less that cell.
    if name in used:
        taken[found[1]][kind] += 1
        continue
    groups[found[1]][kind].append(name)

positions, complete, incomplete = {}, {}, []
for group, kinds in sorted(groups.items()):
    xs, ys = zip(*(centre(name) for names in kinds.values() for name in names))
    positions[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    shortfall = [f"{kind} {len(kinds[kind])} of {count - taken[group][kind]}" for kind, (_, count) in mix.items()
                 if len(kinds[kind]) != count - taken[group][kind]]
    if shortfall:
        incomplete.append(f"g{group} ({', '.join(shortfall)})")
    else:
        complete[group] = positions[group]

print("\nSpare cells by kit name")
print(f"  {'kind':<8} {'master':<24} {'per group':>9} {'placed':>7}" + (f" {'in use':>7}" if used else ""))
by_master = collections.Counter(components[name][0] for kinds in groups.values() for names in kinds.values()
                                for name in names)
for kind, (master, count) in list(mix.items()) + [(kind, (master, 1)) for kind, master in TIES.items()]:
    in_use = sum(counts[kind] for counts in taken.values())
    print(f"  {kind:<8} {master:<24} {count:>9} {by_master[master] + in_use:>7}" + (f" {in_use:>7}" if used else ""))

print("\nSpare groups (position: centre of the bounding box of the group's cells)")
print(f"  {'group':<6} {'cells':>5} {'ties':>4} {'x um':>8} {'y um':>8}  state")
for group, kinds in sorted(groups.items()):
    tie_count = sum(len(kinds[kind]) for kind in TIES)
    cell_count = sum(len(names) for names in kinds.values()) - tie_count
    in_use = sum(taken[group].values())
    print(f"  g{group:<5} {cell_count:>5} {tie_count:>4} {positions[group][0]:>8.2f} {positions[group][1]:>8.2f}  "
          f"{'complete' if group in complete else 'incomplete'}" + (f", {in_use} in use" if in_use else ""))

if used:
    print(f"\nSpare cells taken into use ({args.used})")
    print(f"  {'gate':<20} {'spare':<24} {'master':<24} group")
    for name, (gate, master, _) in sorted(used.items(), key=lambda item: (group_of.get(item[0], ""), item[0])):
        print(f"  {gate:<20} {name:<24} {master:<24} {'g' + group_of[name] if name in group_of else 'none'}")

standard = [name for name, (master, _) in components.items()
            if not cells[master]["block"] and not PHYSICAL.match(master)]
macros = sum(1 for master, _ in components.values() if cells[master]["block"])
physical = sum(1 for master, _ in components.values() if PHYSICAL.match(master))
print(f"\nspare cells {len(spares) - len(ties)} without ties, {len(spares)} with {len(ties)} ties")
if used:
    print(f"spare cells in use {len(used)}, outside their groups")
print(f"placed standard cells {len(standard)} with spares, {len(standard) - len(spares)} without "
      f"(left out: {physical} fill, decap and tap cells FILLER*, DECAP*, TAPCELL*, and {macros} macros)")

# registers to the nearest complete group
registers = [name for name, (master, placed) in components.items()
             if REGISTER.match(master) and (not name.startswith("spare_") or name in used) and placed]
distances = []
for name in registers:
    x, y = centre(name)
    nearest = min(((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in complete.items()),
                  default=(float("inf"), None))
    distances.append((nearest[0], name, nearest[1], x, y))
distances.sort(reverse=True)
farthest = distances[0] if distances else (0.0, None, None)
beyond = sum(1 for distance, *_ in distances if distance > distance_limit)
if args.distances:
    with open(args.distances, "w") as table:
        table.write("register\tx_um\ty_um\tgroup\tdistance_um\n")
        for distance, name, group, x, y in distances:
            table.write(f"{name}\t{x:.2f}\t{y:.2f}\tg{group}\t{distance:.1f}\n")
used_registers = sum(1 for name in registers if name in used)
print(f"registers {len(registers)} (flops DFF*, SDF* outside the spares"
      + (f" and {used_registers} spare flops in use" if used else "") + "; clock gates are not registers)")

# complete groups within R of each register, least by unit (the name up to its first . or [)
within = collections.defaultdict(list)
for distance, name, group, x, y in distances:
    count = sum(1 for gx, gy in complete.values() if abs(x - gx) + abs(y - gy) <= distance_limit)
    within[USED_UNIT if name in used else re.split(r"[.\\\[]", name)[0]].append(count)
print("complete groups within R of a register, least and most, by unit")
for unit in sorted(within):
    print(f"  {unit:24s} {len(within[unit]):5d} registers  {min(within[unit]):3d} {max(within[unit]):3d}")
if complete:
    verdicts.judge(f"reach {level}", farthest[0] <= distance_limit and registers,
                   f"farthest register {farthest[1]} at {farthest[0]:.1f} um from group g{farthest[2]}, "
                   f"R {distance_limit:.1f} um, {beyond} of {len(registers)} registers beyond R")
else:
    verdicts.judge(f"reach {level}", False, f"no complete group for the {len(registers)} registers")

used_up = {kind for kind, (_, count) in mix.items() if taken and all(taken[group][kind] == count for group in groups)}
missing = [kind for kind in mix if not any(kinds[kind] for kinds in groups.values()) and kind not in used_up]
naming = unnamed + misfits + [f"{name} is not placed" for name in unplaced]
verdicts.judge(f"mix {level}", not missing and not naming,
               (f"missing entirely: {', '.join(missing)}; " if missing else "") +
               (f"{len(naming)} spares not of the mix: {listed(naming)}; " if naming else "") +
               f"{sum(len(kinds[kind]) for kinds in groups.values() for kind in mix)} spares of the mix's "
               f"{len(mix)} kinds, {len(ties)} ties" + (f", {len(used)} taken into use" if used else ""))
verdicts.judge(f"groups {level}", groups and not incomplete,
               f"{len(complete)} of {len(groups)} groups complete" +
               (f", incomplete: {listed(incomplete)}" if incomplete else ""))

# connections of the spares
pin_nets = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins
            if instance.startswith("spare_")}
clock_or_scan = set()
for net, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            hit = CLOCK_OR_SCAN_PIN.match(pin)
        elif instance.startswith("spare_") and instance not in used:
            continue
        else:
            master = components[instance][0]
            hit = CLOCK_GATE.match(master) or (REGISTER.match(master) and pin in REGISTER_CLOCK_OR_SCAN) or \
                (cells[master]["block"] and CLOCK_OR_SCAN_PIN.match(pin))
        if hit:
            clock_or_scan.add(net)
            break

# spares in use: on the table's nets, none of them tied
wrong = []
for name, (gate, master, pins) in sorted(used.items()):
    if name not in spares:
        wrong.append(f"{name} is no spare of {args.layout}")
        continue
    if components[name][0] != master:
        wrong.append(f"{name} is a {components[name][0]}, the table has {master}")
        continue
    wrong += [f"{name} {pin} is no pin of {master}" for pin in sorted(set(pins) - set(cells[master]["pins"]))]
    for pin, pin_direction in cells[master]["pins"].items():
        net = pin_nets.get((name, pin))
        tie_drivers = [instance for instance, other in (nets[net] if net else []) if instance != "PIN"
                       and direction(instance, other) == "OUTPUT" and TIE_CELL.match(components[instance][0])]
        if (net and net.replace("\\", "")) != pins.get(pin):
            wrong.append(f"{name} {pin} on {net or 'no net'}, the table has {pins.get(pin, 'no net')}")
        elif pin_direction != "OUTPUT" and tie_drivers:
            wrong.append(f"{name} {pin} is still tied, on {net} from {tie_drivers[0]}")
if used:
    verdicts.judge(f"used {level}", not wrong, listed(wrong) if wrong else
                   f"{len(used)} spares taken into use, each on the table's nets and none on a tie net")

driving, untied, on_clock_or_scan = [], [], []
for name in sorted(set(spares) - set(used)):
    for pin, pin_direction in cells[components[name][0]]["pins"].items():
        net = pin_nets.get((name, pin))
        if net in clock_or_scan:
            on_clock_or_scan.append(f"{name} {pin} on {net}")
        if pin_direction == "OUTPUT" and net and name not in ties:
            driving.append(f"{name} {pin} drives {net}")
        elif pin_direction == "OUTPUT" and net:
            others = [f"{instance} {other}" for instance, other in nets[net] if (instance, other) != (name, pin)
                      and (instance in ties or instance not in spares or instance in used
                           or direction(instance, other) != "INPUT")]
            if others:
                driving.append(f"{name} {pin} on {net} reaches {', '.join(others)}")
        elif pin_direction != "OUTPUT" and name not in ties:
            drivers = [(instance, other) for instance, other in (nets[net] if net else [])
                       if direction(instance, other) != "INPUT"]
            if len(drivers) != 1 or drivers[0][0] not in ties:
                source = ", ".join(f"{instance} {other}" for instance, other in drivers) or "nothing"
                untied.append(f"{name} {pin} on {net}, driven by {source}" if net else f"{name} {pin} on no net")

verdicts.judge(f"outputs {level}", not driving, listed(driving) if driving else
               "no spare output drives a net, every tie drives spare inputs alone")
verdicts.judge(f"ties {level}", not untied, listed(untied) if untied else
               "every spare input is on a net driven by a spare tie cell alone")
verdicts.judge(f"clock and scan {level}", not on_clock_or_scan,
               listed(on_clock_or_scan) if on_clock_or_scan else
               f"no spare pin on any of {len(clock_or_scan)} clock and scan nets")
verdicts.finish()
