#!/usr/bin/env python3
"""Picture of the top's static drop from a sign-off run: VDD above, VSS below, the scale under both.

Each pixel is the worst drop of the cell terminals in a 1 um square, from blue (no drop) through
green and yellow to red at the scale's top (--scale, in mV); squares without a terminal stay grey
and a larger drop stays red. A slice is one terminal at its centre in the analysis, so its whole
outline takes that drop. The scale reads in mV above the bar and in percent of the supply below
it, with the supply and each rail's reference taken from the analysis logs.
usage: drop_map.py RUN_DIR OUT.png [--scale MV]
"""
import argparse
import csv
import math
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("out")
parser.add_argument("--scale", type=float, default=11.9, help="mV at full red; default the top's 1.7%")
args = parser.parse_args()

WIDTH, HEIGHT, TILE, GAP = 449, 179, 1.0, 6
SLICE = (45.36, 155.52)


def rail_volts(net):
    path = f"{args.run}/ir/{net}.log"
    try:
        with open(path) as log:
            found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", log.read(), re.M)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if not found:
        sys.exit(f"{path} gives no supply voltage")
    return float(found.group(1))


def load(net, volts):
    grid = numpy.full((HEIGHT, WIDTH), numpy.nan)
    slices = []
    count = 0
    with open(f"{args.run}/ir/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = 1000 * abs(float(row["Voltage"]) - volts)
            count += 1
            if "u_slice" in row["Instance"]:
                slices.append((x, y, drop))
                continue
            column = min(int(x / TILE), WIDTH - 1)
            line = min(int(y / TILE), HEIGHT - 1)
            if numpy.isnan(grid[line, column]) or drop > grid[line, column]:
                grid[line, column] = drop
    if count == 0 or len(slices) != 8:
        sys.exit(f"{net}.voltage.csv holds {count} terminals and {len(slices)} slices")
    for x, y, drop in slices:
        grid[int((y - SLICE[1] / 2) / TILE):int((y + SLICE[1] / 2) / TILE),
             int((x - SLICE[0] / 2) / TILE):int((x + SLICE[0] / 2) / TILE)] = drop
    return grid[::-1]


def colour(grid):
    level = numpy.clip(grid / args.scale, 0, 1)
    red = numpy.clip(2 * level, 0, 1)
    green = numpy.clip(2 - 2 * level, 0, 1) * numpy.clip(2 * level + 0.3, 0, 1)
    blue = numpy.clip(1 - 2 * level, 0, 1)
    image = numpy.stack([red, green, blue], axis=-1) * 255
    image[numpy.isnan(grid)] = 200
    return image.astype(numpy.uint8)


# Lettering
# A 5 x 7 pixel font of the few characters the picture needs, drawn at twice its size.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}
ZOOM = 2
ADVANCE = 6 * ZOOM
TEXT_HEIGHT = 7 * ZOOM
INK = (0, 0, 0)


def text_width(text):
    return len(text) * ADVANCE - ZOOM


def draw_text(image, text, left, top):
    for index, character in enumerate(text):
        bits = numpy.array([[int(bit) for bit in row] for row in GLYPHS[character]], dtype=bool)
        mask = numpy.kron(bits, numpy.ones((ZOOM, ZOOM), dtype=bool))
        x = left + index * ADVANCE
        image[top:top + TEXT_HEIGHT, x:x + 5 * ZOOM][mask] = INK


def label(value):
    return f"{value:g}" if value == int(value) or abs(value) >= 10 else f"{value:.1f}".rstrip("0").rstrip(".")


def ticks(top, steps):
    for step in steps:
        if top / step <= 6:
            break
    return [step * index for index in range(int(math.floor(top / step + 1e-9)) + 1)]


supply = rail_volts("VDD")
ground = rail_volts("VSS")
if supply <= ground:
    sys.exit(f"the VDD log gives {supply} V and the VSS log {ground} V")
supply_mv = 1000 * (supply - ground)

# Layout: rail names left of the maps, the bar under them with mV above it and percent below
MARGIN, COLUMN, BAR, TICK, SPACE = 8, 46, 14, 5, 4
maps = [colour(load("VDD", supply)), colour(load("VSS", ground))]
bar_top = MARGIN + 2 * HEIGHT + GAP + 3 * SPACE + TEXT_HEIGHT + TICK
total_height = bar_top + BAR + TICK + SPACE + TEXT_HEIGHT + MARGIN
total_width = COLUMN + WIDTH + 2 * MARGIN
image = numpy.full((total_height, total_width, 3), 255, numpy.uint8)
left = COLUMN + MARGIN

for index, (name, panel) in enumerate(zip(["VDD", "VSS"], maps)):
    top = MARGIN + index * (HEIGHT + GAP)
    image[top:top + HEIGHT, left:left + WIDTH] = panel
    draw_text(image, name, MARGIN, top + (HEIGHT - TEXT_HEIGHT) // 2)

levels = numpy.linspace(0, args.scale, WIDTH)[numpy.newaxis, :].repeat(BAR, axis=0)
image[bar_top:bar_top + BAR, left:left + WIDTH] = colour(levels)


def position(value, top):
    return left + min(int(round(value / top * (WIDTH - 1))), WIDTH - 1)


def scale_row(values, top, above):
    row = bar_top - SPACE - TICK - TEXT_HEIGHT if above else bar_top + BAR + TICK + SPACE
    for value in values:
        x = position(value, top)
        if above:
            image[bar_top - TICK:bar_top, x] = INK
        else:
            image[bar_top + BAR:bar_top + BAR + TICK, x] = INK
        text = label(value)
        start = min(max(x - text_width(text) // 2, left), left + WIDTH - text_width(text))
        draw_text(image, text, start, row)
    return row


millivolts = ticks(args.scale, [0.5, 1, 2, 5, 10, 20])
percent_top = 100 * args.scale / supply_mv
percents = ticks(percent_top, [0.1, 0.2, 0.25, 0.5, 1, 2, 5])
draw_text(image, "mV", MARGIN, scale_row(millivolts, args.scale, True))
draw_text(image, "%", MARGIN, scale_row(percents, percent_top, False))
print(f"drop map: supply {supply:g} V, full red at {args.scale:g} mV ({percent_top:.2f}% of the supply)")

raw = b"".join(b"\x00" + line.tobytes() for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
