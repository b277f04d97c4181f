#!/usr/bin/env python3
"""Power of a sign-off run by design unit, from its per-instance table and the final netlist."""
import argparse
import collections
import fnmatch
import json
import math
import re
import sys

REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload)")
TIE = re.compile(r"TIE(HI|LO)x1_ASAP7_75t_")
SPARE_UNIT = "spare cells"
USED_UNIT = "spare cells in use"
REPAIR = [("hold buffers (hold, eco_hold)", re.compile(r"(eco_)?hold\d")),
          ("setup repair (rebuffer, split)", re.compile(r"(rebuffer|split)\d")),
          ("port buffers (input, output)", re.compile(r"(input|output)\d")),
          ("other repair (remap, load_slew, max_length)", re.compile(r"(remap|load_slew|max_length)\d")),
          ("ECO cells (eco1_*)", re.compile(r"eco\d"))]
TOLERANCE = 0.005
FLAVOUR = re.compile(r"_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
BESIDE = ["power", "macro_power", "leakage_power", "clock_power", "sequential_power", "combinational_power",
          "internal_power", "switching_power"]

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="power/instances.tsv of the sign-off run")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--netlist", required=True, help="final Verilog netlist that the table was made from")
parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
parser.add_argument("--units", required=True, help="unit map, pattern<TAB>unit, first match wins")
parser.add_argument("--clock", action="append", help="clock input port, default clk")
parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW|REPORT",
                    help="power the sign-off adds to each instance of a macro, in mW or a report.json's power_mw")
parser.add_argument("--output", help="also write the breakdown here")
parser.add_argument("--used", help="table of the spare cells that an ECO took into use (gate, cell, master, pins)")
parser.add_argument("--reference", nargs=2, metavar=("LABEL", "REPORT"),
                    help="report.json of another run, whose power figures are set beside this run's")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def figure(path, key):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    found = report.get("figures", {}).get(key)
    for check in report.get("checks", {}).values():
        found = check.get("figures", {}).get(key) if found is None else found
    found = found.get("value") if isinstance(found, dict) else found
    if not isinstance(found, (int, float)):
        fail(f"{path} has no figure {key}")
    return float(found)


# power figures of both runs, read first so that a missing one stops the script before the netlist
def summary(path):
    values = {key: figure(path, f"{key}_mw") for key in BESIDE}
    values["logic"] = values["power"] - values["macro_power"]
    values["period"] = figure(path, "period_ns")
    values["energy"] = values["logic"] * values["period"]
    return values


beside = (summary(args.report), summary(args.reference[1])) if args.reference else None

# pin directions, and which cells are macros
cells = {}
for path in args.lef:
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read(path), re.M | re.S):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro[2], re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
            pins[re.sub(r"\[\d+\]$", "", pin[1])] = direction[1].lower() if direction else "input"
        cells[macro[1]] = (pins, bool(re.search(r"^\s*CLASS\s+BLOCK\b", macro[2], re.M)))

# flat netlist
ports, instances, alias, level = {}, {}, {}, None
for statement in re.sub(r"//.*", "", read(args.netlist)).split(";"):
    statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
    if match := re.match(r"module\s+(\S+?)\s*\(", statement):
        level = match[1]
    if not statement or re.match(r"(module|wire)\b", statement):
        continue
    if match := re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S):
        for name in (name.strip().lstrip("\\") for name in match[4].split(",")):
            low, high = sorted((int(match[2]), int(match[3]))) if match[2] else (None, None)
            ports.update({name: match[1]} if low is None else
                         {f"{name}[{index}]": match[1] for index in range(low, high + 1)})
    elif match := re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement):
        alias[match[1].lstrip("\\")] = match[2].lstrip("\\")
    elif match := re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S):
        cell, name = match[1], match[2].lstrip("\\")
        if cell not in cells:
            fail(f"{args.netlist}: {name} is a {cell}, which no LEF describes")
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
            if pin not in cells[cell][0]:
                fail(f"{args.netlist}: {name} connects {pin}, which the LEF of {cell} lacks")
            pins += [(pin, cells[cell][0][pin], net.strip().lstrip("\\"))
                     for net in expression.strip().strip("{}").split(",") if net.strip()]
        instances[name] = (cell, pins)
    else:
        fail(f"{args.netlist}: cannot parse '{statement[:80]}'")
if not level or not instances:
    fail(f"{args.netlist} holds no module with instances")


def net_of(name):
    for _ in range(len(alias)):
        if name not in alias:
            break
        name = alias[name]
    return name


def classify(cell):
    if cells[cell][1]:
        return "macro"
    return "register" if REGISTER.match(cell) else "gate" if GATE.match(cell) else "logic"


kinds = {name: classify(cell) for name, (cell, _) in instances.items()}
sinks, outputs = collections.defaultdict(list), collections.defaultdict(list)
for name, (_, pins) in instances.items():
    for pin, direction, net in pins:
        if direction == "output":
            outputs[name].append(net_of(net))
        else:
            sinks[net_of(net)].append((name, pin))
for port, direction in ports.items():
    if direction == "output":
        sinks[net_of(port)].append((None, port))

# spare cells that an ECO took into use, each in the netlist as the table has it
used = {}
if args.used:
    rows = [line.split("\t") for line in read(args.used).splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["gate", "cell", "master", "pins"] or any(len(row) != 4 for row in rows[1:]):
        fail(f"{args.used} is not a table of gate, cell, master and pins")
    used = {cell: master for gate, cell, master, _ in rows[1:] if gate != "-"}
    for name, master in sorted(used.items()):
        if instances.get(name, (None,))[0] != master:
            fail(f"{args.used} has {name} as a {master}, {args.netlist} "
                 + (f"as a {instances[name][0]}" if name in instances else "lacks it"))

# Spare flops (spare_*) must be tied: CLK, D, SE and SI each on a net that a tie cell alone drives.
# They then count under a unit of their own, with no clock. A spare flop that an ECO took into use is
# a register like any other.
drivers = collections.defaultdict(list)
for name, nets in outputs.items():
    for net in nets:
        drivers[net].append(instances[name][0])
for port, direction in ports.items():
    if direction != "output":
        drivers[net_of(port)].append(f"port {port}")
spares, untied = set(), []
for name, (cell, pins) in instances.items():
    if kinds[name] == "register" and name.startswith("spare_") and name not in used:
        nets = {pin: net_of(net) for pin, _, net in pins}
        loose = [pin for pin in ("CLK", "D", "SE", "SI") if pin not in nets
                 or len(drivers[nets[pin]]) != 1 or not TIE.match(drivers[nets[pin]][0])]
        if loose:
            untied.append(f"{name} ({', '.join(loose)})")
        spares.add(name)
if untied:
    fail(f"{len(untied)} spare flops are not tied, such as {', '.join(untied[:3])}")

# power table, in mW
power = {}
lines = read(args.table).splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{args.table}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        values = [float(field) * 1e3 for field in fields[2:]]
    except ValueError:
        values = []
    if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) and value >= 0 for value in values) \
            or abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-3):
        fail(f"{args.table} line {number}: cannot parse '{line[:80]}'")
    name, cell = fields[:2]
    if cell not in cells:
        fail(f"{args.table} line {number}: {name} is a {cell}, which no LEF describes")
    if name not in instances:
        if not (PHYSICAL.match(cell) and values[3] == 0):
            fail(f"{args.table} line {number}: {name} ({cell}) is not in {args.netlist}")
        continue
    if instances[name][0] != cell:
        fail(f"{args.table} line {number}: {name} is a {cell}, but a {instances[name][0]} in the netlist")
    power[name] = values
if missing := sorted(instances.keys() - power.keys()):
    fail(f"{len(missing)} instances of {args.netlist} are not in {args.table}, such as {missing[0]}")

# unit map, for registers, ICGs and macros
patterns = []
for number, line in enumerate(read(args.units).splitlines(), 1):
    if line.strip() and not line.startswith("#"):
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 2 or not all(fields):
            fail(f"{args.units} line {number}: expected pattern<TAB>unit")
        patterns.append(tuple(fields))
unit_of = {}
for name, kind in kinds.items():
    if name in spares:
        unit_of[name] = SPARE_UNIT
    elif kind != "logic":
        unit_of[name] = next((unit for pattern, unit in patterns if fnmatch.fnmatchcase(name, pattern)),
                             USED_UNIT if name in used else None)
        if unit_of[name] is None:
            fail(f"{args.units}: no pattern matches the {kind} {name} ({instances[name][0]})")

# clock network, from the clock ports through logic and the ICGs' CLK pin
clock_nets, clock_cells = set(), {name for name in instances if CLOCK_NAME.match(name)}
front = []
for port in args.clock or ["clk"]:
    if ports.get(port) != "input":
        fail(f"{args.netlist} has no input port {port}")
    front.append(net_of(port))
while front:
    net = front.pop()
    if net not in clock_nets:
        clock_nets.add(net)
        for name, pin in sinks[net]:
            if name is not None and (kinds[name] == "logic" or (kinds[name] == "gate" and pin == "CLK")):
                clock_cells.add(name)
                front += outputs[name]
for name, (cell, pins) in instances.items():
    if kinds[name] in ("register", "gate") and name not in spares \
            and not any(pin == "CLK" and net_of(net) in clock_nets for pin, _, net in pins):
        fail(f"the clock pin of {name} ({cell}) is reached from no clock port; name its port with --clock")

# units that each logic cell reaches forward: registers, ICG enables, macros, output ports
logic = [name for name in instances if kinds[name] == "logic" and name not in clock_cells]
direct, following = collections.defaultdict(set), collections.defaultdict(set)
for name in logic:
    for sink in (sink for net in outputs[name] for sink, _ in sinks[net]):
        if sink is None:
            direct[name].add("ports")
        elif sink in clock_cells and kinds[sink] == "logic":
            direct[name].add("clock tree buffers")
        elif kinds[sink] == "logic":
            following[name].add(sink)
        else:
            direct[name].add(unit_of[sink])
reach = {}
for start in logic:
    stack, active = [start], {start}
    while stack:
        name = stack[-1]
        child = next((other for other in following[name] if other not in reach and other not in active), None)
        if child:
            stack.append(child)
            active.add(child)
            continue
        # A cell on a combinational loop keeps only what it reached before the loop closed.
        reach[name] = frozenset(direct[name].union(*(reach.get(other, ()) for other in following[name])))
        stack.pop()
        active.discard(name)

# rows: cells, registers, internal, switching, leakage, total
allowance = {}
for item in args.macro_mw:
    cell, _, value = item.partition("=")
    try:
        allowance[cell] = float(value)
    except ValueError:
        allowance[cell] = figure(value, "power_mw")
rows = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0.0, 0.0])
repair = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, ""]))
clock_types, clock_gates, flop_groups = (collections.defaultdict(lambda: [0, 0.0, ""]) for _ in range(3))
groups = collections.Counter()
split = [0, 0.0]
flavours = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
types = collections.defaultdict(lambda: [0, 0.0])


def add(table, key, count, watts, unit=""):
    table[key][0] += count
    table[key][1] += watts
    table[key][2] = unit


for name, values in power.items():
    cell, kind = instances[name][0], kinds[name]
    shares = [(unit_of.get(name), 1.0)]
    if kind == "macro":
        values = values[:3] + [values[3] + allowance.get(cell, 0.0)]
        shares, group = [(f"{unit_of[name]} (macro)", 1.0)], "macro"
    elif name in clock_cells:
        shares, group = [("clock gates" if kind == "gate" else "clock tree buffers", 1.0)], "clock"
        if kind == "gate":
            add(clock_gates, unit_of[name], 1, values[3])
        else:
            add(clock_types, cell, 1, values[3])
    elif kind == "register":
        group = "sequential"
        add(flop_groups, re.sub(r"\[\d+\]", "[]", name.split("$")[0]), 1, values[3], unit_of[name])
    else:
        idle = SPARE_UNIT if name.startswith("spare_") and name not in used else "unconnected"
        units, group = sorted(reach[name]) or [idle], "combinational"
        shares = [(unit, 1 / len(units)) for unit in units]
        split[0] += len(units) > 1
        split[1] += values[3] * (len(units) > 1)
        category = next((label for label, pattern in REPAIR if pattern.match(name)), None)
        if category:
            for unit, share in shares:
                add(repair[category], unit, share, share * values[3])
    groups[group] += values[3]
    flavour = FLAVOUR.search(cell)
    flavour = "macros" if kind == "macro" else FLAVOURS[flavour[1]] if flavour else "other"
    flavours[flavour][0] += 1
    for column, value in enumerate(values, 1):
        flavours[flavour][column] += value
    same_type = types[flavour, FLAVOUR.sub("", cell)]
    same_type[0] += 1
    same_type[1] += values[2]
    for row, share in shares:
        rows[row][0] += share
        rows[row][1] += kind == "register"
        for column, value in enumerate(values, 2):
            rows[row][column] += share * value

# breakdown
macro_rows = sorted(row for row in rows if row.endswith("(macro)"))
tail = ["ports", "unconnected", "clock tree buffers", "clock gates"]
unit_rows = [row for row in dict.fromkeys(unit for _, unit in patterns) if row in rows and row not in tail]
unit_rows += sorted(row for row in rows if row not in unit_rows + macro_rows + tail) + [row for row in tail if row in rows]
logic_total = sum(rows[row][5] for row in rows if row not in macro_rows)


def line(label, row, share=True):
    percent = f"{100 * row[5] / logic_total:8.1f}" if share and logic_total else ""
    return f"{label:<32}{row[0]:>8.0f}{row[1]:>10}{row[2]:>10.3f}{row[3]:>10.3f}{row[4]:>10.4f}{row[5]:>10.3f}{percent}"


def by_power(table):
    return sorted(table.items(), key=lambda item: -item[1][1])


out = [f"Power by unit of {level}: {args.table}", "",
       f"{'unit':<32}{'cells':>8}{'registers':>10}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'logic':>8}",
       f"{'':<32}{'':>8}{'':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}"]
out += [line(row, rows[row]) for row in unit_rows]
out.append(line("logic", [sum(rows[row][column] for row in rows if row not in macro_rows) for column in range(6)]))
out += [line(row, rows[row], share=False) for row in macro_rows]
out.append(line("all", [sum(rows[row][column] for row in rows) for column in range(6)], share=False))
out += ["", f"A logic cell is shared equally among the units that its outputs reach: {split[0]} cells "
        f"({split[1]:.3f} mW) reach more than one, so cell counts are fractional.",
        f"{len(spares)} tied spare flops, reached from no clock, count under {SPARE_UNIT}, as do the spare_ cells "
        f"that reach nothing."]
if used:
    flops = sum(1 for name in used if kinds[name] == "register")
    out.append(f"{len(used)} spare cells are in use ({args.used}): {flops} flops, clocked, under their unit or "
               f"{USED_UNIT}, and {len(used) - flops} logic cells, shared by the units they reach.")
if allowance:
    out.append("Macro totals include what the sign-off adds to each: "
               + ", ".join(f"{mw:.4f} mW per {cell}" for cell, mw in allowance.items()) + ".")

out += ["", f"{'repair cells, inside the rows above':<48}{'cells':>8}{'mW':>10}{'logic %':>9}   by unit, mW"]
for label, _ in REPAIR:
    if units := repair.get(label):
        total = sum(value[1] for value in units.values())
        spread = ", ".join(f"{unit} {value[1]:.3f}" for unit, value in by_power(units) if value[1] >= 0.0005)
        out.append(f"{label:<48}{sum(value[0] for value in units.values()):>8.0f}{total:>10.3f}"
                   f"{100 * total / logic_total:>9.1f}   {spread}")
for title, table in (("clock tree buffers by cell", clock_types), ("clock gates by unit", clock_gates)):
    out += ["", f"{title:<48}{'cells':>8}{'mW':>10}"]
    out += [f"{key:<48}{count:>8}{watts:>10.3f}" for key, (count, watts, _) in by_power(table)]
out += ["", f"{'register groups, top 10':<48}{'flops':>8}{'mW':>10}   unit"]
out += [f"{key:<48}{count:>8}{watts:>10.3f}   {unit}" for key, (count, watts, unit) in by_power(flop_groups)[:10]]

# threshold flavours, with leakage per cell against RVT's
flavour_rows = ["RVT", "LVT", "SLVT"] + (["other"] if "other" in flavours else [])
flavours["logic"] = [sum(flavours[key][column] for key in flavour_rows) for column in range(5)]
leaks = {key: 1e6 * row[3] / row[0] for key, row in flavours.items() if row[0]}


def flavour_line(label, row, share=True):
    logic_row = flavours["logic"]
    shares = (f"{100 * row[0] / logic_row[0]:>8.1f}{100 * row[4] / logic_total:>8.1f}{100 * row[3] / logic_row[3]:>9.1f}"
              if share and logic_row[3] and logic_total else f"{'':>25}")
    per_cell = f"{leaks[label]:>12.3f}" if label in leaks else ""
    ratio = f"{leaks[label] / leaks['RVT']:>8.2f}" if share and label in leaks and leaks.get("RVT") else ""
    return f"{label:<16}{row[0]:>8}{row[1]:>10.3f}{row[2]:>10.3f}{row[3]:>11.6f}{row[4]:>10.3f}{shares}{per_cell}{ratio}"


out += ["", f"{'by threshold':<16}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>11}{'total':>10}"
        f"{'cells':>8}{'logic':>8}{'leakage':>9}{'leakage':>12}{'leakage':>8}",
        f"{'':<16}{'':>8}{'mW':>10}{'mW':>10}{'mW':>11}{'mW':>10}{'%':>8}{'%':>8}{'%':>9}{'nW/cell':>12}{'x RVT':>8}"]
out += [flavour_line(key, flavours[key]) for key in flavour_rows + ["logic"]]
out += [flavour_line("macros", flavours["macros"], share=False)] if "macros" in flavours else []
for key in ("LVT", "SLVT"):
    if not (flavours[key][0] and flavours["RVT"][0]):
        continue
    matched = [(count, leakage, types["RVT", base]) for (flavour, base), (count, leakage) in types.items()
               if flavour == key and ("RVT", base) in types]
    cells_matched = sum(count for count, _, _ in matched)
    leakage = sum(leakage for _, leakage, _ in matched)
    as_rvt = sum(count * rvt[1] / rvt[0] for count, _, rvt in matched)
    out += ["", f"An {key} cell leaks {leaks[key] / leaks['RVT']:.2f} times an RVT cell on average in this run."]
    if cells_matched and as_rvt:
        out.append(f"Type for type it leaks {leakage / as_rvt:.2f} times as much. The {cells_matched} {key} cells whose "
                   f"type is also used in RVT leak {leakage:.6f} mW, and would leak {as_rvt:.6f} mW at the RVT mean of "
                   f"each type, so their threshold costs {leakage - as_rvt:.6f} mW of leakage.")

# sign-off figures; clock is every cell driving a clock net (ICGs too), sequential the flops and latches
figures = {key: figure(args.report, f"{key}_mw") for key in ("power", "macro_power", "clock_power",
                                                              "sequential_power", "combinational_power")}
checks = [("power_mw, with the macro additions", sum(rows[row][5] for row in rows), figures["power"]),
          ("logic, power_mw - macro_power_mw", logic_total, figures["power"] - figures["macro_power"]),
          ("macro_power_mw", groups["macro"], figures["macro_power"]),
          ("clock_power_mw, clock-net cells and ICGs", groups["clock"], figures["clock_power"]),
          ("sequential_power_mw, flops and latches", groups["sequential"], figures["sequential_power"]),
          ("combinational_power_mw, other cells", groups["combinational"], figures["combinational_power"])]
out += ["", f"{'check against report.json':<48}{'table':>10}{'report':>10}{'diff %':>9}"]
for label, table, reported in checks:
    out.append(f"{label:<48}{table:>10.4f}{reported:>10.4f}{100 * (table - reported) / reported if reported else 0:>9.3f}")

# beside another run, from the two reports alone
if beside:
    label, width = args.reference[0], max(12, len(args.reference[0]) + 2)
    out += ["", f"{'beside ' + label:<40}{'this run':>12}{label:>{width}}{'difference':>12}{'%':>8}"]
    for text, key in [(f"{key}_mw", key) for key in BESIDE] + [("logic, power_mw - macro_power_mw", "logic"),
                                                                ("period_ns", "period"),
                                                                ("logic energy per clock, pJ", "energy")]:
        ours, theirs = beside[0][key], beside[1][key]
        digits = 6 if key == "leakage_power" else 4
        percent = f"{100 * (ours - theirs) / theirs:>8.1f}" if theirs else ""
        out.append(f"{text:<40}{ours:>12.{digits}f}{theirs:>{width}.{digits}f}{ours - theirs:>+12.{digits}f}{percent}")
    out.append(f"{label} is {args.reference[1]}. Energy per clock is the logic power times each run's own period.")
else:
    out += ["", "No reference run is given (--reference LABEL REPORT), so no other run is set beside this one."]
text = "\n".join(out) + "\n"
print(text, end="")

# A breakdown that does not add up to the sign-off is not written out.
for label, table, reported in checks[:2]:
    if abs(table - reported) > TOLERANCE * abs(reported):
        fail(f"{label}: the table gives {table:.4f} mW and {args.report} {reported:.4f} mW, more than "
             f"{100 * TOLERANCE:g}% apart (is --macro-mw given for every macro?)")
if args.output:
    try:
        with open(args.output, "w") as target:
            target.write(text)
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
