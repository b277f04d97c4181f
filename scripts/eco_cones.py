#!/usr/bin/env python3
"""Cones of the registers that a functional change touches, from the new synthesized netlist.

eco_cones.py BEFORE.v AFTER.v REGISTERS OUT.tcl REPORT.txt LIBERTY...

REGISTERS lists patterns of register names, one a line with its reason. A register of AFTER that
matches one is copied with its fan-in cone back to registers, ports, macro pins, clock gates and
tie cells; registers that AFTER has and BEFORE lacks, or the reverse, must match one. Whether the
list is complete is for the equivalence of the patched layout with AFTER to show. The cones are
written as Tcl lists for the layout's patch script.
"""
import gzip
import hashlib
import re
import sys


def liberty_pins(paths):
    """Cell name -> {pin: direction} from Liberty files"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell].setdefault(pin, match.group(1))
    return cells


def split_connections(body):
    """'.A(x), .B({ y, z })' -> [(A, [x]), (B, [y, z])]"""
    result = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return result
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        value = body[open_paren + 1:index].strip()
        position = index + 1
        if value.startswith("{"):
            bits = [bit.strip() for bit in value.strip("{} ").split(",")]
        elif value:
            bits = [value]
        else:
            bits = []
        result.append((pin, bits))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, pins):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header, _, body = text.partition(");")
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                kind = self.inputs if match.group(1) == "input" else self.outputs
                name = unescape(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        kind.add(f"{name}[{bit}]")
                else:
                    kind.add(name)
                continue
            if not statement or statement.startswith(("wire", "endmodule", "assign")):
                if statement.startswith("assign"):
                    sys.exit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"eco_cones: {path}: cannot read the statement: {statement[:120]}")
            cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            if cell not in pins:
                sys.exit(f"eco_cones: {path}: no Liberty view of {cell} ({name})")
            conns = {}
            for pin, bits in split_connections(connections):
                width = len(bits)
                for position, net in enumerate(bits):
                    net = unescape(net)
                    pin_name = pin if width == 1 and pin in pins[cell] else f"{pin}[{width - 1 - position}]"
                    conns[pin_name] = net
                    direction = pins[cell].get(pin, pins[cell].get(pin_name))
                    if direction is None:
                        sys.exit(f"eco_cones: {path}: {cell} has no pin {pin}")
                    if direction == "output":
                        if net in self.drivers:
                            sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
            self.instances[name] = (cell, conns)
        self.pins = pins
        self.memo = {}

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "register"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith("TIE"):
            return "tie"
        if cell == "eq_slice":
            return "macro"
        return "logic"

    def inputs_of(self, name):
        cell, conns = self.instances[name]
        return sorted((pin, net) for pin, net in conns.items() if self.pins[cell].get(pin.split("[")[0]) != "output"
                      and self.pins[cell].get(pin) != "output")

    def boundary(self, net):
        """What drives a net at a cone's edge, or None inside a cone"""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if net in self.inputs:
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        kind = self.kind(name)
        if kind == "logic":
            return None
        if kind == "tie":
            return ("const", "1" if self.instances[name][0].startswith("TIEHI") else "0")
        return (kind, name, pin)

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.memo[current] = repr(edge)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            pending = [input_net for _, input_net in self.inputs_of(name) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            parts = [self.instances[name][0], pin] + [f"{input_pin}={self.memo[input_net]}"
                                                      for input_pin, input_net in self.inputs_of(name)]
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, nets):
        """Logic instances behind nets, up to the boundaries, in order from inputs to outputs"""
        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if self.boundary(net) is not None:
                continue
            name = self.drivers[net][0]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            for _, input_net in self.inputs_of(name):
                stack.append((input_net, False))
        return order


def tcl_quote(text):
    return "{" + text + "}"


def main():
    before_path, after_path, list_path, out_path, report_path = sys.argv[1:6]
    pins = liberty_pins(sys.argv[6:])
    patterns = []
    for line in open(list_path):
        line = line.split("#", 1)[0].strip()
        if line:
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"eco_cones: {list_path}: {pattern} has no reason")
            patterns.append(pattern)
    if not patterns:
        sys.exit(f"eco_cones: {list_path} lists no register")
    before = Netlist(before_path, pins)
    after = Netlist(after_path, pins)

    # registers and clock gates: the cells that the cones end at and that are copied one for one
    def registers(netlist):
        return {name for name in netlist.instances if netlist.kind(name) in ("register", "gate")}

    # only * and ? are wildcards, so that brackets stand for themselves
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                   for pattern in patterns]

    # a register is named as in the RTL, without the suffix that synthesis adds after '$'
    def listed(name):
        return any(expression.match(name.split("$")[0]) for expression in expressions)

    old_registers = registers(before)
    new_registers = registers(after)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    changed = sorted(name for name in new_registers & old_registers if listed(name))
    problems = [f"new register {name} is not listed" for name in added if not listed(name)]
    problems += [f"register {name} is gone but not listed" for name in removed if not listed(name)]
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(name.split("$")[0]) for name in new_registers | old_registers):
            problems.append(f"pattern {pattern} matches no register")
    if problems:
        sys.exit("eco_cones: " + "\n  ".join(problems))
    same = [name for name in changed if all(
        before.signature(before.instances[name][1].get(pin, "")) == after.signature(net)
        for pin, net in after.inputs_of(name) if before.instances[name][1].get(pin))]

    # Cones of the new and changed registers in AFTER
    patched = added + changed
    cone = after.cone([net for name in patched for _, net in after.inputs_of(name)])
    internal = set()
    for name in cone:
        cell, conns = after.instances[name]
        for pin, net in conns.items():
            if after.pins[cell].get(pin) == "output":
                internal.add(net)

    def endpoint(net):
        """A net of the patch: its own name inside the cone, else where it comes from"""
        if net in internal:
            return ["cone", net]
        edge = after.boundary(net)
        if edge is None:
            sys.exit(f"eco_cones: {net} is neither in the cone nor at its edge")
        return list(edge)

    def pins_of(name, outputs):
        """{pin endpoint} pairs of a cell's inputs, or {pin net} pairs of its outputs"""
        cell, conns = after.instances[name]
        if outputs:
            return " ".join(f"{{{pin} {tcl_quote(net)}}}" for pin, net in sorted(conns.items())
                            if after.pins[cell].get(pin) == "output")
        return " ".join(f"{{{pin} {{{' '.join(endpoint(net))}}}}}" for pin, net in sorted(conns.items())
                        if after.pins[cell].get(pin) != "output")

    with open(out_path, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {before_path} and {after_path}\n")
        for title, names in (("eco_added", added), ("eco_logic", cone)):
            out.write(f"set {title} {{\n")
            for name in names:
                out.write(f"  {{{tcl_quote(name)} {after.instances[name][0]} {{{pins_of(name, False)}}} "
                          f"{{{pins_of(name, True)}}}}}\n")
            out.write("}\n")
        out.write("set eco_changed {\n")
        for name in changed:
            out.write(f"  {{{tcl_quote(name)} {{{pins_of(name, False)}}}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in removed:
            out.write(f"  {tcl_quote(name)}\n")
        out.write("}\n")

    cells = {}
    for name in cone:
        cells[after.instances[name][0]] = cells.get(after.instances[name][0], 0) + 1
    with open(report_path, "w") as report:
        report.write(f"registers: {len(added)} added, {len(changed)} changed, {len(removed)} removed\n")
        report.write(f"listed registers whose cone has the same structure as before: {len(same)}\n")
        report.write(f"cone: {len(cone)} logic cells\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in changed:
            report.write(f"changed {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for cell in sorted(cells):
            report.write(f"cone cell {cell} {cells[cell]}\n")
    print(open(report_path).read().split("\n")[0])
    print(open(report_path).read().split("\n")[1])


if __name__ == "__main__":
    main()
