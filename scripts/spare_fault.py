#!/usr/bin/env python3
"""Copies of a level's final DEF with spare faults written into them, a copy for each case of a test file.

With a table of spares in use (gate, cell, master, pins) each case also gets a copy of the table.
"""
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*- (spare_g\d+_(\w+)) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$")


def fail(message):
    sys.exit(f"spare_fault: {message}")


if len(sys.argv) not in (4, 5):
    fail("usage: spare_fault.py CASES DEF FOLDER [TABLE]")
cases_path, source, folder = sys.argv[1:4]
table_path = sys.argv[4] if len(sys.argv) == 5 else None
cases = {}
try:
    with open(cases_path) as text:
        for words in (line.split() for line in text if line.strip() and not line.startswith("#")):
            if words[0] == "case" and len(words) == 2:
                faults = cases.setdefault(words[1], [])
            elif not cases:
                fail(f"{cases_path}: '{' '.join(words)}' comes before the first case")
            else:
                faults.append(words)
    with open(source) as text:
        original = text.read().split("\n")
    if table_path:
        with open(table_path) as text:
            table = text.read().rstrip("\n").split("\n")
except OSError as error:
    fail(str(error))

# spares of the table, by the line that names them
used = {}
for number, line in enumerate(table if table_path else []):
    fields = line.split("\t")
    if not line.startswith("#") and len(fields) == 4 and fields[0] not in ("gate", "-"):
        used[fields[1]] = number
if table_path and not used:
    fail(f"{table_path} names no spare")


def bounds(section):
    starts = [number for number, line in enumerate(lines) if line.startswith(section + " ")]
    if len(starts) != 1 or f"END {section}" not in lines:
        fail(f"{source} has no single {section} section")
    return starts[0], lines.index(f"END {section}")


def spares(kind=None):
    """Component lines of the spares in name order, of one kind or all."""
    first, last = bounds("COMPONENTS")
    found = [(COMPONENT.match(lines[number]), number) for number in range(first + 1, last)]
    found = sorted((match[2], number, match) for match, number in found if match and
                   (kind is None or re.fullmatch(rf"{kind}_?\d+", match[3])))
    if not found:
        fail(f"{source} holds no placed spare" + (f" of kind {kind}" if kind else ""))
    return found


def of_kind(name, kind):
    return re.fullmatch(rf"spare_g\d+_{kind}_?\d+", name)


def pins_of(name):
    """Nets of a cell's pins, from the NETS section."""
    first, last = bounds("NETS")
    found, net = {}, None
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1].replace("\\", "")
        for pin in re.findall(rf"\( {re.escape(name)} (\S+) \)", line):
            found[pin] = net
    return found


def take_out(removed):
    """Removes spare components, given as (name, line number), with their pins."""
    global lines
    for name, _ in removed:
        unplug(name)
    gone = {number for _, number in removed}
    lines = [line for number, line in enumerate(lines) if number not in gone]
    first, _ = bounds("COMPONENTS")
    lines[first] = f"COMPONENTS {int(lines[first].split()[1]) - len(removed)} ;"


def unplug(name, pin=r"\S+"):
    first, last = bounds("NETS")
    for number in range(first + 1, last):
        if name in lines[number]:
            lines[number] = re.sub(rf" \( {name} {pin} \)", "", lines[number])


units = next((int(line.split()[3]) for line in original if line.startswith("UNITS DISTANCE MICRONS ")), None)
for case, faults in cases.items():
    lines = list(original)
    rows = list(table) if table_path else None
    for fault in faults:
        if fault[0] in ("unlist", "list", "delete") and not table_path:
            fail(f"{cases_path}: '{' '.join(fault)}' needs a table of spares in use")
        if fault[0] == "connect" and len(fault) == 4:
            # the spare's pin moves onto the net of the first functional pin of that name
            kind, pin, other = fault[1:]
            name = spares(kind)[0][0]
            unplug(name, pin)
            first, last = bounds("NETS")
            for number in range(first + 1, last):
                found = re.search(rf"\( (?!spare_)\S+ {other} \)", lines[number])
                if found:
                    lines[number] = lines[number].replace(found[0], f"{found[0]} ( {name} {pin} )", 1)
                    print(f"{case}: {name} {pin} put on the net of {found[0]}")
                    break
            else:
                fail(f"{source} has no functional pin {other} on a net")
        elif fault[0] == "remove" and len(fault) == 2:
            removed = spares(fault[1])
            take_out([(name, number) for name, number, _ in removed])
            print(f"{case}: {len(removed)} spares of kind {fault[1]} removed")
        elif fault[0] == "unlist" and len(fault) == 2:
            # the first spare of the kind in the table loses its row, so that it stands untied outside it
            names = sorted(name for name in used if of_kind(name, fault[1]))
            if not names:
                fail(f"{table_path} names no spare of kind {fault[1]}")
            rows[used[names[0]]] = None
            print(f"{case}: {names[0]} left out of the table")
        elif fault[0] == "list" and len(fault) == 2:
            # the first tied spare of the kind gets a row with the nets it has, so it is listed but still tied
            name, number, _ = next((found for found in spares(fault[1]) if found[0] not in used), (None,) * 3)
            if not name:
                fail(f"{source} has no spare of kind {fault[1]} outside the table")
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(pins_of(name).items()))
            rows.append(f"selftest\t{name}\t{lines[number].split()[2]}\t{pins}")
            print(f"{case}: {name} put into the table, still tied")
        elif fault[0] == "delete" and len(fault) == 2:
            # one spare outside the table, from a group that the table uses, goes from the DEF
            groups = {name.split("_")[1] for name in used}
            name, number, _ = next((found for found in spares(fault[1]) if found[0] not in used
                                    and found[0].split("_")[1] in groups), (None,) * 3)
            if not name:
                fail(f"{source} has no spare of kind {fault[1]} outside the table in a group that it uses")
            take_out([(name, number)])
            print(f"{case}: {name} removed")
        elif fault[0] == "move" and len(fault) == 3 and units:
            # every group keeps its shape, its lower left corner lands on the point given in um
            groups = {}
            for name, number, match in spares():
                groups.setdefault(name.split("_")[1], []).append((number, match))
            x, y = (round(float(value) * units) for value in fault[1:])
            for members in groups.values():
                left = min(int(match[4]) for _, match in members)
                bottom = min(int(match[5]) for _, match in members)
                for number, match in members:
                    lines[number] = f"{match[1]}{int(match[4]) - left + x} {int(match[5]) - bottom + y}{match[6]}"
            print(f"{case}: {len(groups)} spare groups moved to ({fault[1]}, {fault[2]}) um")
        else:
            fail(f"{cases_path}: cannot apply '{' '.join(fault)}'")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{case}.def"), "w") as text:
        text.write("\n".join(lines))
    if table_path:
        with open(os.path.join(folder, f"{case}.tsv"), "w") as text:
            text.write("".join(row + "\n" for row in rows if row is not None))
