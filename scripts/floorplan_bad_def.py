#!/usr/bin/env python3
# Placed eq_slice DEF with the first SRAM unmirrored, the clock pin on the north edge and the
# first flop of scan chain 1 moved onto chain 2's scan input
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

die_top = None
sram = None
clock = None
scan_nets = {}
for number, line in enumerate(lines):
    found = re.match(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", line)
    if found:
        die_top = int(found.group(1))
    if sram is None and re.search(r" fakeram7_128x64 \+ (FIXED|PLACED) \( \d+ \d+ \) FN ;", line):
        sram = number
    if re.match(r"\s*- clk \+ NET clk ", line):
        clock = number
    found = re.match(r"\s*- scan_in\[(\d)\] \( PIN scan_in\[\d\] \)", line)
    if found:
        scan_nets[found.group(1)] = number

if die_top is None or sram is None or clock is None:
    sys.exit("floorplan_bad_def: the DEF has no die, mirrored SRAM or clk pin where expected")

lines[sram] = lines[sram].replace(") FN ;", ") N ;")

# The pin's shape spans 120 nm either side of its origin, so the origin moves to that distance
# below the die's top edge.
for number in range(clock, clock + 6):
    placed = re.match(r"(\s*\+ (FIXED|PLACED) \( )(\d+) (\d+)( \) \S+ ;)", lines[number])
    if placed:
        lines[number] = f"{placed.group(1)}{placed.group(3)} {die_top - 120}{placed.group(5)}"
        break
else:
    sys.exit("floorplan_bad_def: no placement for the clk pin")

first = scan_nets.get("1")
second = scan_nets.get("2")
flop = re.search(r" \( \S+ SI \)", lines[first]) if first is not None else None
if flop is None or second is None or not lines[second].endswith(" + USE SIGNAL ;"):
    sys.exit("floorplan_bad_def: the nets of scan_in[1] and scan_in[2] are not as expected")
lines[first] = lines[first].replace(flop.group(0), "")
lines[second] = lines[second].replace(" + USE SIGNAL ;", flop.group(0) + " + USE SIGNAL ;")

open(target, "w").write("\n".join(lines))
