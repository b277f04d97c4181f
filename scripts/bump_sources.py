#!/usr/bin/env python3
"""The top's bump map and the feed points of its drop analysis, from the final DEF and the M9 straps.

The cluster's bump map has ten columns at the die's width divided by ten, centred, so that the maps
of abutted clusters join into one uniform grid across a lane, and four rows of the same pitch as
release 5.0 (45 um), centred on the die's height. Bumps are 16 um. A bump is VDD where its column
and row numbers add up to an even number and VSS elsewhere, and it feeds every M9 strap of its net
that lies wholly under it, at four points a strap. The straps come from the M9 line of
flow/eq_cluster/pdn.tcl, whose first stripe (VSS) has its centre at the core's edge plus the offset.

--uniform PHASE gives the feed points of a uniform 45 um grid instead, for the chip's information:
its columns stand at PHASE + 45 n um from the die's west edge, and the net of a bump follows the
chip's column n, so a sweep must cover 90 um to see both patterns. A bump that lies partly on the
die feeds the straps under its part on the die, unless --whole is given.

usage: bump_sources.py [--pdn PDN_TCL] [--def DEF]
                       [--write TOML | --check TOML] [--map CSV] [--from-map CSV] [--vsrc DIR]
       bump_sources.py --uniform PHASE [--whole] [--def DEF] --fragment TOML
"""
import argparse
import math
import os
import re
import sys

CORE_EDGE = 1.08
BUMP = 16.0
COLUMNS = 10
ROW_PITCH = 45.0
ROWS = 4
UNIFORM_PITCH = 45.0
POINTS = (-6.0, -2.0, 2.0, 6.0)
BEGIN = "# bump sources, written by scripts/bump_sources.py from the bump map and the M9 straps of pdn.tcl"
END = "# end of bump sources"
MAP_HEADER = "net,x_um,y_um,size_um"


def fail(message):
    sys.exit(f"bump_sources: {message}")


def read_straps(pdn, die_width):
    text = open(pdn).read()
    line = re.search(r"^add_pdn_stripe -grid top -layer M9 (.*)$", text, re.M)
    if not line:
        fail(f"{pdn}: no M9 stripe of the top grid")
    options = dict(re.findall(r"-(width|spacing|pitch|offset) (\S+)", line.group(1)))
    if len(options) != 4:
        fail(f"{pdn}: the M9 stripe lacks one of width, spacing, pitch and offset")
    width, spacing, pitch, offset = (float(options[key]) for key in ("width", "spacing", "pitch", "offset"))
    straps = {"VSS": [], "VDD": []}
    x = CORE_EDGE + offset
    while x + width / 2 <= die_width:
        straps["VSS"].append(x)
        if x + width + spacing + width / 2 <= die_width:
            straps["VDD"].append(x + width + spacing)
        x += pitch
    return straps, width


def read_die(def_file):
    try:
        with open(def_file) as stream:
            head = stream.read(1 << 20)
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", head, re.M)
    if not units or not area:
        fail(f"{def_file}: no UNITS or no DIEAREA from the origin")
    return int(area.group(1)) / int(units.group(1)), int(area.group(2)) / int(units.group(1))


def row_heights(die):
    if (ROWS - 1) * ROW_PITCH + BUMP > die[1]:
        fail(f"{ROWS} rows of bumps do not fit a die {die[1]:.3f} um high")
    first = (die[1] - (ROWS - 1) * ROW_PITCH) / 2
    return [first + row * ROW_PITCH for row in range(ROWS)]


def map_sites(die):
    pitch = die[0] / COLUMNS
    return [("VDD" if (column + row) % 2 == 0 else "VSS", pitch / 2 + column * pitch, y)
            for column in range(COLUMNS) for row, y in enumerate(row_heights(die))]


def uniform_sites(die, phase, whole):
    sites = []
    for column in range(math.floor((-BUMP / 2 - phase) / UNIFORM_PITCH), math.ceil((die[0] + BUMP / 2 - phase) / UNIFORM_PITCH) + 1):
        x = phase + column * UNIFORM_PITCH
        on_die = min(x + BUMP / 2, die[0]) - max(x - BUMP / 2, 0.0)
        if on_die <= 0 or (whole and on_die < BUMP):
            continue
        for row, y in enumerate(row_heights(die)):
            sites.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return sites


def read_map(path):
    sites = []
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != MAP_HEADER:
        fail(f"{path}: no '{MAP_HEADER}' header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 4 or fields[0] not in ("VDD", "VSS"):
            fail(f"{path}: unread line {number}: {line}")
        try:
            x, y, size = (float(field) for field in fields[1:])
        except ValueError:
            fail(f"{path}: unread line {number}: {line}")
        if size != BUMP:
            fail(f"{path}: bump of {size} um on line {number}, the feed points assume {BUMP:g} um")
        sites.append((fields[0], x, y))
    if not sites:
        fail(f"{path}: no bumps")
    return sites


def feed_points(sites, straps, width, die, partial):
    """Points on the straps under each bump's part on the die; a bump of the map must feed a strap"""
    sources = {"VDD": [], "VSS": []}
    fed = {"VDD": 0, "VSS": 0}
    for net, x, y in sites:
        low, high = max(x - BUMP / 2, 0.0), min(x + BUMP / 2, die[0])
        under = [strap for strap in straps[net] if strap - width / 2 >= low - 1e-9 and strap + width / 2 <= high + 1e-9]
        if not under:
            if partial:
                continue
            fail(f"no {net} strap under the bump at ({x:.3f}, {y:.3f})")
        fed[net] += 1
        sources[net] += [(strap, y + step) for strap in under for step in POINTS]
    return sources, fed


def source_block(title, sites, sources):
    block = [BEGIN, f"# {title} (net, x, y in um): " + ", ".join(f"{net} {x:.3f} {y:.2f}" for net, x, y in sites)]
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in sources[net]]
        lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        block.append(f"sources.{net} = [\n  " + ",\n  ".join(lines) + "\n]")
    block.append(END)
    return "\n".join(block)


parser = argparse.ArgumentParser()
parser.add_argument("--pdn", default="flow/eq_cluster/pdn.tcl")
parser.add_argument("--def", dest="def_file", default="build/eq_cluster/final/eq_cluster.def",
                    help="a DEF of the top, whose DIEAREA gives the die")
output = parser.add_mutually_exclusive_group()
output.add_argument("--write", help="replace the generated block of this sign-off configuration")
output.add_argument("--check", help="fail unless this sign-off configuration holds the block as written")
output.add_argument("--fragment", help="write a [power] table with the sources alone to this file")
parser.add_argument("--map", dest="map_out", help="write the bump map as a CSV view to this file")
parser.add_argument("--from-map", help="take the bumps from this map instead of the DEF's die")
parser.add_argument("--uniform", type=float, metavar="PHASE", help="a uniform 45 um grid at this x phase (um)")
parser.add_argument("--whole", action="store_true", help="with --uniform, bumps wholly on the die only")
parser.add_argument("--vsrc", help="write NET.vsrc files for the layout's own drop analysis here")
args = parser.parse_args()
if args.uniform is None and (args.whole or args.fragment):
    parser.error("--whole and --fragment go with --uniform")
if args.uniform is not None and (args.write or args.check or args.map_out or args.from_map):
    parser.error("--uniform writes a fragment only")

die = read_die(args.def_file)
straps, width = read_straps(args.pdn, die[0])
if args.uniform is not None:
    sites = uniform_sites(die, args.uniform, args.whole)
    title = f"uniform {UNIFORM_PITCH:g} um grid at phase {args.uniform:.3f} um, {'whole bumps' if args.whole else 'parts on the die'}"
elif args.from_map:
    sites = read_map(args.from_map)
    title = "bump map"
else:
    sites = map_sites(die)
    title = "bump map"
sources, fed = feed_points(sites, straps, width, die, args.uniform is not None)
print(f"die {die[0]:.3f} x {die[1]:.3f} um, {title}: " + ", ".join(
    f"{net} {fed[net]} bumps, {len(sources[net])} points" for net in ("VDD", "VSS")), file=sys.stderr)
if args.uniform is not None and (not sources["VDD"] or not sources["VSS"]):
    fail(f"a net without a feed point at phase {args.uniform}")

if args.map_out:
    with open(args.map_out, "w") as stream:
        stream.write(f"# Bump map of eq_cluster, written by scripts/bump_sources.py from the die of {os.path.basename(args.def_file)}\n"
                     f"# die {die[0]:.3f} x {die[1]:.3f} um, origin at its south-west corner; bump centres in um\n"
                     f"{MAP_HEADER}\n")
        stream.writelines(f"{net},{x:.4f},{y:.3f},{BUMP:g}\n" for net, x, y in sites)

if args.vsrc:
    for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
        with open(f"{args.vsrc}/{net}.vsrc", "w") as feed:
            for x, y in sources[net]:
                feed.write(f"{x:.3f},{y:.3f},{width:.3f},{volts}\n")

block = source_block(title, sites, sources)
pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
if args.fragment:
    with open(args.fragment, "w") as stream:
        stream.write("[power]\n" + block + "\n")
elif args.write or args.check:
    config = open(args.write or args.check).read()
    found = pattern.search(config)
    if not found:
        fail(f"{args.write or args.check}: no generated block to replace")
    source = args.from_map or f"the die in {args.def_file}"
    if args.check:
        if found.group(0) != block:
            sys.exit(f"FAIL bump sources: {args.check} does not hold the sources of {source}"
                     "; scripts/bump_sources.py --write rewrites them")
        print(f"PASS bump sources: {args.check} holds the sources of {source}")
    else:
        open(args.write, "w").write(pattern.sub(lambda match: block, config))
elif not args.vsrc and not args.map_out:
    print(block)
