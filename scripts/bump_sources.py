#!/usr/bin/env python3
"""Feed points of the top's drop analysis, from the bump plan and the M9 straps of the grid.

Bumps of 16 um stand on a 45 um grid from (22, 22) um, VDD where the column and row numbers add
up to an even number and VSS elsewhere. A bump feeds every strap of its net that lies wholly
under it, at four points a strap. The straps come from the M9 line of flow/eq_cluster/pdn.tcl,
whose first stripe (VSS) has its centre at the core's edge plus the offset.

usage: bump_sources.py [--pdn PDN_TCL] [--write TOML] [--vsrc DIR]
"""
import argparse
import re
import sys

CORE_EDGE = 1.08
DIE = (448.686, 178.47)
BUMP = 16.0
BUMP_PITCH = 45.0
BUMP_START = 22.0
POINTS = (-6.0, -2.0, 2.0, 6.0)
BEGIN = "# bump sources, written by scripts/bump_sources.py from the M9 straps of pdn.tcl"
END = "# end of bump sources"

parser = argparse.ArgumentParser()
parser.add_argument("--pdn", default="flow/eq_cluster/pdn.tcl")
parser.add_argument("--write", help="replace the generated block of this sign-off configuration")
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

straps = {"VSS": [], "VDD": []}
x = CORE_EDGE + offset
while x + width / 2 <= DIE[0]:
    straps["VSS"].append(x)
    if x + width + spacing + width / 2 <= DIE[0]:
        straps["VDD"].append(x + width + spacing)
    x += pitch

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
column = 0
while BUMP_START + column * BUMP_PITCH + BUMP / 2 <= DIE[0]:
    row = 0
    while BUMP_START + row * BUMP_PITCH + BUMP / 2 <= DIE[1]:
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        bump_x = BUMP_START + column * BUMP_PITCH
        bump_y = BUMP_START + row * BUMP_PITCH
        under = [strap for strap in straps[net] if abs(strap - bump_x) + width / 2 <= BUMP / 2]
        if not under:
            sys.exit(f"no {net} strap under the bump at ({bump_x}, {bump_y})")
        bumps[net] += 1
        sources[net] += [(strap, bump_y + step) for strap in under for step in POINTS]
        row += 1
    column += 1

for net in sources:
    print(f"{net}: {bumps[net]} bumps, {len(sources[net])} points", file=sys.stderr)

if args.vsrc:
    for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
        with open(f"{args.vsrc}/{net}.vsrc", "w") as feed:
            for x, y in sources[net]:
                feed.write(f"{x:.3f},{y:.3f},{width:.3f},{volts}\n")

block = [BEGIN]
for net in ("VDD", "VSS"):
    points = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in sources[net]]
    lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
    block.append(f"sources.{net} = [\n  " + ",\n  ".join(lines) + "\n]")
block.append(END)
block = "\n".join(block)

if args.write:
    config = open(args.write).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        sys.exit(f"{args.write}: no generated block to replace")
    open(args.write, "w").write(pattern.sub(lambda match: block, config))
elif not args.vsrc:
    print(block)
