#!/usr/bin/env python3
"""Feed points of the top's drop analysis, from the bump plan and the M9 straps of the grid.

Bumps of 16 um stand on a 45 um grid of four rows and as many columns as the die's width holds,
centred on the die so that the margins at both ends are equal. The die's size is read from a DEF
of the layout. Only bumps that lie wholly on the die count. A bump is VDD where its column and row
numbers add up to an even number and VSS elsewhere, and it feeds every strap of its net that lies
wholly under it, at four points a strap. The straps come from the M9 line of
flow/eq_cluster/pdn.tcl, whose first stripe (VSS) has its centre at the core's edge plus the offset.

usage: bump_sources.py [--pdn PDN_TCL] [--def DEF] [--write TOML | --check TOML] [--vsrc DIR]
"""
import argparse
import re
import sys

CORE_EDGE = 1.08
BUMP = 16.0
BUMP_PITCH = 45.0
BUMP_ROWS = 4
POINTS = (-6.0, -2.0, 2.0, 6.0)
BEGIN = "# bump sources, written by scripts/bump_sources.py from the M9 straps of pdn.tcl"
END = "# end of bump sources"

parser = argparse.ArgumentParser()
parser.add_argument("--pdn", default="flow/eq_cluster/pdn.tcl")
parser.add_argument("--def", dest="def_file", default="build/eq_cluster/final/eq_cluster.def",
                    help="a DEF of the top, whose DIEAREA gives the die")
output = parser.add_mutually_exclusive_group()
output.add_argument("--write", help="replace the generated block of this sign-off configuration")
output.add_argument("--check", help="fail unless this sign-off configuration holds the block as written")
parser.add_argument("--vsrc", help="write NET.vsrc files for the layout's own drop analysis here")
args = parser.parse_args()

text = open(args.pdn).read()
line = re.search(r"^add_pdn_stripe -grid top -layer M9 (.*)$", text, re.M)
if not line:
    sys.exit(f"{args.pdn}: no M9 stripe of the top grid")
options = dict(re.findall(r"-(width|spacing|pitch|offset) (\S+)", line.group(1)))
if len(options) != 4:
    sys.exit(f"{args.pdn}: the M9 stripe lacks one of width, spacing, pitch and offset")
width, spacing, pitch, offset = (float(options[key]) for key in ("width", "spacing", "pitch", "offset"))

try:
    with open(args.def_file) as stream:
        head = stream.read(1 << 20)
except OSError as error:
    sys.exit(f"bump_sources: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", head, re.M)
if not units or not area:
    sys.exit(f"{args.def_file}: no UNITS or no DIEAREA from the origin")
DIE = (int(area.group(1)) / int(units.group(1)), int(area.group(2)) / int(units.group(1)))

# the grid, centred on the die
columns = int((DIE[0] - BUMP) // BUMP_PITCH) + 1
if (BUMP_ROWS - 1) * BUMP_PITCH + BUMP > DIE[1]:
    sys.exit(f"{args.def_file}: {BUMP_ROWS} rows of bumps do not fit a die {DIE[1]:.3f} um high")
first_x = (DIE[0] - (columns - 1) * BUMP_PITCH) / 2
first_y = (DIE[1] - (BUMP_ROWS - 1) * BUMP_PITCH) / 2
print(f"die {DIE[0]:.3f} x {DIE[1]:.3f} um: {columns} columns from x = {first_x:.3f} um, {BUMP_ROWS} rows"
      f" from y = {first_y:.3f} um, margins {first_x - BUMP / 2:.3f} and {first_y - BUMP / 2:.3f} um",
      file=sys.stderr)

straps = {"VSS": [], "VDD": []}
x = CORE_EDGE + offset
while x + width / 2 <= DIE[0]:
    straps["VSS"].append(x)
    if x + width + spacing + width / 2 <= DIE[0]:
        straps["VDD"].append(x + width + spacing)
    x += pitch

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
sites = []
for column in range(columns):
    for row in range(BUMP_ROWS):
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        bump_x = first_x + column * BUMP_PITCH
        bump_y = first_y + row * BUMP_PITCH
        if not (BUMP / 2 <= bump_x <= DIE[0] - BUMP / 2 and BUMP / 2 <= bump_y <= DIE[1] - BUMP / 2):
            continue
        under = [strap for strap in straps[net] if abs(strap - bump_x) + width / 2 <= BUMP / 2]
        if not under:
            sys.exit(f"no {net} strap under the bump at ({bump_x:.3f}, {bump_y:.3f})")
        bumps[net] += 1
        sites.append((net, bump_x, bump_y))
        sources[net] += [(strap, bump_y + step) for strap in under for step in POINTS]

for net in sources:
    print(f"{net}: {bumps[net]} bumps, {len(sources[net])} points", file=sys.stderr)

if args.vsrc:
    for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
        with open(f"{args.vsrc}/{net}.vsrc", "w") as feed:
            for x, y in sources[net]:
                feed.write(f"{x:.3f},{y:.3f},{width:.3f},{volts}\n")

block = [BEGIN, "# bump sites (net, x, y in um): " + ", ".join(f"{net} {x:.2f} {y:.2f}" for net, x, y in sites)]
for net in ("VDD", "VSS"):
    points = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in sources[net]]
    lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
    block.append(f"sources.{net} = [\n  " + ",\n  ".join(lines) + "\n]")
block.append(END)
block = "\n".join(block)

pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
if args.write or args.check:
    config = open(args.write or args.check).read()
    found = pattern.search(config)
    if not found:
        sys.exit(f"{args.write or args.check}: no generated block to replace")
    if args.check:
        if found.group(0) != block:
            sys.exit(f"FAIL bump sources: {args.check} does not hold the sources of the die in {args.def_file}"
                     "; scripts/bump_sources.py --write rewrites them")
        print(f"PASS bump sources: {args.check} holds the sources of the die in {args.def_file}")
    else:
        open(args.write, "w").write(pattern.sub(lambda match: block, config))
elif not args.vsrc:
    print(block)
