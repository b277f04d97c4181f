#!/usr/bin/env python3
"""Hold hand-off views to their database: LEF against DEF, Liberty against netlist, SDC against
netlist and Liberty."""

import argparse
import os
import re
import subprocess
import sys


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as source:
            return source.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def bare(name):
    return name.replace("\\", "")


# LEF and DEF

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        if pin.group(1) != pin.group(3):
            raise ViewError(f"{path}: PIN {pin.group(1)} ends as {pin.group(3)}")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
        if not direction:
            raise ViewError(f"{path}: PIN {pin.group(1)} has no DIRECTION")
        pins[bare(pin.group(1))] = direction.group(1).upper()
    if not pins:
        raise ViewError(f"{path}: MACRO {name} has no PIN")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise ViewError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    scale = int(units.group(1))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    size = ((max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale)
    pins = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        start = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        if not start or not direction:
            raise ViewError(f"{path}: pin entry not understood: {entry[:80]}")
        pins[bare(start.group(1))] = direction.group(1).upper()
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: PINS {section.group(1)} but {len(pins)} pins read")
    return design.group(1), size, pins


def check_lef(lef_path, def_path):
    name, lef_size, lef_pins = read_lef(lef_path)
    design, def_size, def_pins = read_def(def_path)
    faults = []
    if name != design:
        faults.append(f"design: MACRO {name} in the LEF, DESIGN {design} in the DEF")
    for axis, lef_value, def_value in zip("xy", lef_size, def_size):
        if abs(lef_value - def_value) > 0.0005:
            faults.append(f"size in {axis}: {lef_value} um in the LEF, {def_value} um in the DEF")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{pin}: in the DEF, not in the LEF")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{pin}: in the LEF, not in the DEF")
    for pin in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[pin] != def_pins[pin]:
            faults.append(f"{pin}: direction {lef_pins[pin]} in the LEF, {def_pins[pin]} in the DEF")
    summary = f"{len(lef_pins)} pins, {lef_size[0]:g} x {lef_size[1]:g} um"
    return summary, faults


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path))
    position = 0

    def fail(message):
        near = " ".join(tokens[max(0, position - 3):position + 3])
        raise ViewError(f"{path}: {message} near '{near}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            fail("unexpected end")
        return tokens[position]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() != ";":
                    if peek() in ("{", "}"):
                        fail(f"attribute {name} not closed")
                    value.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(value)
            elif peek() == "(":
                take("(")
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                fail(f"statement {name} not understood")

    root = Group("", [])
    statements(root)
    if position != len(tokens):
        fail("unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def bus_bits(name, bits):
    return {f"{name}[{bit}]" for bit in range(min(bits), max(bits) + 1)}


def liberty_ports(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    types = {}
    for group in library.children("type") + cell.children("type"):
        try:
            types[group.args[0]] = tuple(int(group.attributes[key]) for key in ("bit_width", "bit_from", "bit_to"))
        except (KeyError, ValueError, IndexError):
            raise ViewError(f"{path}: type {group.args} lacks bit_width, bit_from or bit_to")
    ports = {}
    members = {}
    for pin in cell.children("pin"):
        ports[bare(pin.args[0])] = (pin.attributes.get("direction", "?"), None)
    for bus in cell.children("bus"):
        name = bare(bus.args[0])
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise ViewError(f"{path}: bus {name} has no type")
        width, first, last = types[kind]
        if width != abs(first - last) + 1:
            raise ViewError(f"{path}: type {kind} is {width} bits wide from {first} to {last}")
        directions = {pin.attributes.get("direction") for pin in bus.children("pin")}
        direction = bus.attributes.get("direction") or (directions.pop() if len(directions) == 1 else "?")
        ports[name] = (direction, (first, last))
        members[name] = {bare(pin.args[0]) for pin in bus.children("pin")}
    supplies = {bare(pin.args[0]) for pin in cell.children("pg_pin")}
    return cell.args[0], ports, members, supplies


# Netlist

def netlist_ports(path, module):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ViewError(f"{path}: no module {module}")
    header = {bare(name) for name in re.findall(r"[^\s,]+", found.group(1))}
    ports = {}
    for statement in found.group(2).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)",
                               statement, re.S)
        if not declaration:
            continue
        direction, first, last, names = declaration.groups()
        bits = None if first is None else (int(first), int(last))
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            ports[bare(name)] = (direction, bits)
    if not ports:
        raise ViewError(f"{path}: module {module} declares no ports")
    if header != set(ports):
        raise ViewError(f"{path}: the port list and the declarations of {module} differ")
    return ports


def show_bits(bits):
    return "scalar" if bits is None else f"[{bits[0]}:{bits[1]}]"


def check_liberty(liberty_path, netlist_path):
    cell, pins, members, supplies = liberty_ports(liberty_path)
    ports = netlist_ports(netlist_path, cell)
    faults = []
    supply_ports = {name for name, (direction, _) in ports.items() if direction == "inout" and name in supplies}
    signals = {name: value for name, value in ports.items() if name not in supply_ports}
    for name in sorted(set(signals) - set(pins)):
        faults.append(f"{name}: in the netlist, not in the Liberty")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"{name}: in the Liberty, not in the netlist")
    for name in sorted(set(pins) & set(signals)):
        (lib_direction, lib_bits), (net_direction, net_bits) = pins[name], signals[name]
        if lib_direction != net_direction:
            faults.append(f"{name}: direction {lib_direction} in the Liberty, {net_direction} in the netlist")
        if lib_bits != net_bits:
            faults.append(f"{name}: {show_bits(lib_bits)} in the Liberty, {show_bits(net_bits)} in the netlist")
    for name, bits in sorted(members.items()):
        if bits != bus_bits(name, pins[name][1]):
            faults.append(f"{name}: the bus's pins are not its bits {show_bits(pins[name][1])}")
    buses = sum(1 for _, bits in pins.values() if bits is not None)
    summary = f"cell {cell}, {len(pins)} ports ({buses} buses)"
    if supply_ports:
        summary += f", supplies {' '.join(sorted(supply_ports))}"
    return summary, faults


# SDC

SDC_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common",
                          "handoff_sdc_check.tcl")
SDC_TIMEOUT = 900
PREFIX = "sdc check: "


def check_sdc(sdc, netlist, libraries, sta):
    libraries = libraries.split()
    for path in [sdc, netlist, *libraries]:
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")
    if not libraries:
        raise ViewError("no Liberty given")
    design = os.path.basename(netlist).split(".")[0]
    environment = dict(os.environ, SDC_CHECK_SDC=sdc, SDC_CHECK_NETLIST=netlist, SDC_CHECK_DESIGN=design,
                       SDC_CHECK_LIBERTY=" ".join(libraries))
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", SDC_SCRIPT], env=environment,
                             stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=SDC_TIMEOUT)
    except FileNotFoundError:
        raise ViewError(f"{sta} is not on PATH")
    except subprocess.TimeoutExpired:
        raise ViewError(f"{sta} took more than {SDC_TIMEOUT} s")
    lines = run.stdout.splitlines()
    start = next((index for index, line in enumerate(lines) if line == PREFIX + "linked"), None)
    if start is None:
        raise ViewError(f"{sta} stopped before it linked the netlist (exit {run.returncode}): " +
                        " | ".join(lines[-3:]))

    findings = {}
    notes = []
    output_notes = []
    idle = spares = None
    state = "checks"
    for line in lines[start + 1:]:
        if state == "read":
            if line == PREFIX + "read":
                state = "checks"
            elif line.strip():
                findings.setdefault("read_sdc printed", []).append(line.strip())
        elif state == "done":
            if line.strip():
                findings.setdefault("output after the end", []).append(line)
        elif line.startswith(PREFIX + "reading "):
            state = "read"
        elif line == PREFIX + "done":
            state = "done"
        elif line.startswith(PREFIX + "input bounded by set_max_delay alone: "):
            notes.append(line.rsplit(": ", 1)[1])
        elif line.startswith(PREFIX + "output bounded by set_max_delay alone: "):
            output_notes.append(line.rsplit(": ", 1)[1])
        elif re.match(re.escape(PREFIX) + r"endpoints that no path reaches in this mode: \d+$", line):
            idle = int(line.rsplit(" ", 1)[1])
        elif re.match(re.escape(PREFIX) + r"tied spare flops without a clock: \d+$", line):
            spares = int(line.rsplit(" ", 1)[1])
        elif line.startswith(PREFIX) and ": " in line[len(PREFIX):]:
            kind, name = line[len(PREFIX):].split(": ", 1)
            findings.setdefault(kind, []).append(name)
        elif line.strip():
            findings.setdefault("unread output", []).append(line)
    faults = []
    for kind, names in findings.items():
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        faults.append(f"{kind} ({len(names)}): {shown}")
    if state != "done" or idle is None or spares is None:
        faults.append(f"{sta} ended before its checks were done (exit {run.returncode})")
    elif run.returncode != 0:
        faults.append(f"{sta} exited {run.returncode}")
    summary = f"design {design}, {len(libraries)} Liberty files"
    if notes:
        summary += "; inputs bounded by set_max_delay alone: " + " ".join(sorted(notes))
    if output_notes:
        summary += "; outputs bounded by set_max_delay alone: " + " ".join(sorted(output_notes))
    if idle:
        summary += f"; {idle} endpoints that no path reaches in this mode"
    if spares:
        summary += f"; {spares} tied spare flops without a clock"
    return summary, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-def", nargs=2, action="append", default=[], metavar=("LEF", "DEF"))
    parser.add_argument("--liberty-netlist", nargs=2, action="append", default=[], metavar=("LIB", "NETLIST"))
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("SDC", "NETLIST", "LIBS"),
                        help="LIBS is one argument, the Liberty files separated by spaces")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    checks = [(check_lef, view, (database,)) for view, database in arguments.lef_def] + \
        [(check_liberty, view, (database,)) for view, database in arguments.liberty_netlist] + \
        [(check_sdc, sdc, (netlist, libraries, arguments.sta)) for sdc, netlist, libraries in arguments.sdc]
    if not checks:
        parser.error("nothing to check")
    failed = 0
    for check, view, inputs in checks:
        try:
            summary, faults = check(view, *inputs)
        except ViewError as error:
            summary, faults = "not checked", [str(error)]
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} {view} against {inputs[0]}: {summary}")
        for fault in faults[:20]:
            print(f"     {fault}")
        if len(faults) > 20:
            print(f"     and {len(faults) - 20} more")
        failed += bool(faults)
    print(f"hand-off check: {len(checks) - failed} of {len(checks)} pairs agree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
