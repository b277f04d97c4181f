#!/usr/bin/env python3
"""Scan chains of the gate-level netlists, traced from each scan input to its scan output."""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# output pins of the kit's cells; a pin of any other cell may drive
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits msb first)
        self.vectors = {}      # name -> bits msb first, ports and wires
        self.instances = {}    # name -> (cell, {pin: [nets msb first]})
        self.aliases = []      # pairs of nets joined by an assign


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: the file ends inside a statement")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{path}: ',' or '}}' expected in a concatenation, '{token}' found")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[token.split("'")[1][0].lower()]
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if stream[position] == "[":
            take("[")
            msb = int(take())
            if stream[position] == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bit_names(token, msb, lsb)
            take("]")
            return [f"{token}[{msb}]"]
        return list(module.vectors.get(token, [token]))

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while stream[position] != ";":
            position += 1
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if stream[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bits = (msb, lsb)
                while True:
                    name = take()
                    if bits:
                        module.vectors[name] = bit_names(name, *bits)
                    if word != "wire":
                        module.ports[name] = (word, module.vectors.get(name, [name]))
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: an assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                cell, name = word, take()
                pins = {}
                take("(")
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if stream[position] == ")" else expression(module)
                    take(")")
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
    return modules


class Level:
    """Connectivity of one module, with nets joined by assigns."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    self.loads.setdefault(self.find(net), []).append((name, pin, bit, len(nets)))
        self.outputs = {}
        self.inputs = set()
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)
                else:
                    self.inputs.add(self.find(bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def net_of(self, instance, pin, bit=0):
        nets = self.module.instances[instance][1].get(pin, [])
        if not nets:
            return None
        return self.find(list(reversed(nets))[bit])


def is_scan_flop(cell):
    return cell.startswith("SDF")


def untied_pins(level, flop):
    """Pins of a spare flop whose net is not driven by a tie cell alone."""
    untied = []
    for pin in ("CLK", "D", "SE", "SI"):
        net = level.net_of(flop, pin)
        drivers = [] if net is None else [
            level.module.instances[name][0] for name, other, _, _ in level.loads.get(net, [])
            if other in OUTPUT_PINS or not KIT_CELL.search(level.module.instances[name][0])]
        if net is None or net in level.inputs or len(drivers) != 1 or not TIE.match(drivers[0]):
            untied.append(pin)
    return untied


def read_used(path):
    """Spare cells that an ECO took into use, with their masters, from a table of gate, cell, master and pins."""
    try:
        with open(path) as source:
            rows = [line.rstrip("\n").split("\t") for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["gate", "cell", "master", "pins"] or any(len(row) != 4 for row in rows[1:]):
        raise NetlistError(f"{path} is not a table of gate, cell, master and pins")
    return {cell: master for gate, cell, master, _ in rows[1:] if gate != "-"}


def passes(cell):
    """Buffers and inverters that a chain may run through, with their inversion."""
    if re.match(r"^(BUF|HB)", cell):
        return 0
    if cell.startswith("INV"):
        return 1
    return None


def trace(level, start, chain, blocks, block_chains):
    """Stages of one chain from the scan input port: flops and blocks, with the chain's inversion."""
    stages = []
    inversion = 0
    net = level.find(start)
    seen = set()
    while True:
        stops = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inverted = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for port_bit in level.outputs.get(current, []):
                if port_bit.startswith("scan_out["):
                    stops.append(("port", port_bit, inverted))
            for instance, pin, bit, width in level.loads.get(current, []):
                cell = level.module.instances[instance][0]
                if pin == "SI" and is_scan_flop(cell):
                    stops.append(("flop", instance, inverted))
                elif cell in blocks and pin == "scan_in":
                    stops.append(("block", (instance, bit), inverted))
                elif passes(cell) is not None and pin == "A":
                    out = level.net_of(instance, "Y")
                    if out is not None:
                        queue.append((out, inverted ^ passes(cell)))
        if not stops:
            return stages, inversion, f"open after {len(stages)} stages"
        if len(stops) > 1:
            names = [what if kind != "block" else f"{what[0]}/scan_in[{what[1]}]" for kind, what, _ in stops]
            return stages, inversion, f"forks after {len(stages)} stages into {', '.join(names[:3])}"
        kind, what, inverted = stops[0]
        inversion ^= inverted
        if kind == "port":
            if what != f"scan_out[{chain}]":
                return stages, inversion, f"ends at {what}"
            return stages, inversion, None
        if what in seen:
            return stages, inversion, f"meets {what} a second time"
        seen.add(what if kind == "flop" else what[0])
        if kind == "flop":
            stages.append(("flop", what))
            cell, pins = level.module.instances[what]
            if "QN" in pins:
                inversion ^= 1
                net = level.net_of(what, "QN")
            else:
                net = level.net_of(what, "Q")
        else:
            instance, index = what
            if index != chain:
                return stages, inversion, f"enters {instance} at scan_in[{index}]"
            inner = block_chains[level.module.instances[instance][0]][index]
            if inner["fault"]:
                return stages, inversion, f"runs into {instance}, whose chain {index} is broken"
            stages.append(("block", instance, inner["length"]))
            inversion ^= inner["inversion"]
            net = level.net_of(instance, "scan_out", index)
        if net is None:
            return stages, inversion, f"stops at {stages[-1][1]}, whose output is open"


def chains_of(module, blocks, block_chains, used):
    level = Level(module)
    for name, master in sorted(used.items()):
        if module.instances.get(name, (None,))[0] != master:
            raise NetlistError(f"the table of spares in use has {name} as a {master}, module {module.name} "
                               + (f"as a {module.instances[name][0]}" if name in module.instances else "lacks it"))
    found = []
    index = 0
    while f"scan_in[{index}]" in level.module.vectors.get("scan_in", []):
        stages, inversion, fault = trace(level, f"scan_in[{index}]", index, blocks, block_chains)
        length = sum(1 if stage[0] == "flop" else stage[2] for stage in stages)
        found.append({"index": index, "length": length, "inversion": inversion, "fault": fault,
                      "flops": [stage[1] for stage in stages if stage[0] == "flop"],
                      "blocks": [stage[1] for stage in stages if stage[0] == "block"]})
        index += 1
    # Spare flops stand off the chains once tied, and must be tied wherever they stand. One that an
    # ECO took into use is a functional flop.
    on_chain = {flop for chain in found for flop in chain["flops"]}
    off_chain = []
    spares = {"tied": 0, "untied": [], "used": sorted(name for name in used if is_scan_flop(used[name]))}
    for name, (cell, pins) in module.instances.items():
        if not is_scan_flop(cell):
            continue
        if name.startswith("spare_") and name not in used:
            untied = untied_pins(level, name)
            if untied:
                spares["untied"].append([name, untied])
            else:
                spares["tied"] += 1
        elif name not in on_chain:
            off_chain.append(name)
    return found, off_chain, spares


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="netlist files, blocks first")
parser.add_argument("--top", required=True)
parser.add_argument("--block", action="append", default=[], help="hardened blocks inside the top")
parser.add_argument("--json", required=True, help="chains of every level, written here")
parser.add_argument("--plusargs", required=True, help="lengths and inversions for the testbench")
parser.add_argument("--fault", help="file naming one flop whose scan enable is tied low, by chain and place")
parser.add_argument("--faulty-netlist", help="copy of the top's netlist with that fault")
parser.add_argument("--used", nargs=2, action="append", default=[], metavar=("MODULE", "TABLE"),
                    help="table of the spare cells that an ECO took into use in a module")
args = parser.parse_args()

try:
    modules = {}
    for path in args.netlist:
        modules.update(parse(path))
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
    used = {module: read_used(table) for module, table in args.used}
    block_chains = {}
    report = {}
    for name in args.block + [args.top]:
        if name not in modules:
            raise NetlistError(f"no module {name} in {', '.join(args.netlist)}")
        chains, off_chain, spares = chains_of(modules[name], set(args.block), block_chains, used.get(name, {}))
        block_chains[name] = chains
        report[name] = {"chains": chains, "off_chain": off_chain, "spares": spares}
except (NetlistError, KeyError, ValueError, IndexError) as error:
    sys.exit(f"check_scan_chains: {error}")

if args.fault:
    with open(args.fault) as source:
        words = [line.split() for line in source if line.strip() and not line.startswith("#")]
    settings = {fields[0]: fields[1] for fields in words if len(fields) == 2}
    chain = report[args.top]["chains"][int(settings["chain"])]
    victim = chain["flops"][int(settings["place"])]
    report[args.top]["fault"] = f"scan enable of {victim}, flop {settings['place']} of chain {chain['index']}, tied low"
    with open(args.netlist[-1]) as source:
        text = source.read()
    escaped = re.escape("\\" + victim + " ") if re.search(r"[^A-Za-z0-9_$]", victim) else re.escape(victim) + r"\s"
    found = re.search(escaped + r"\s*\((.*?)\);", text, flags=re.S)
    if not found or ".SE(" not in found.group(1):
        sys.exit(f"check_scan_chains: instance {victim} or its SE pin not found in {args.netlist[-1]}")
    start, end = found.span(1)
    text = text[:start] + re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", found.group(1)) + text[end:]
    with open(args.faulty_netlist, "w") as target:
        target.write(text)

with open(args.json, "w") as target:
    json.dump(report, target, indent=1)
with open(args.plusargs, "w") as target:
    for chain in report[args.top]["chains"]:
        target.write(f"+length{chain['index']}={chain['length']} +inversion{chain['index']}={chain['inversion']}\n")
