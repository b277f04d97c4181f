#!/usr/bin/env python3
"""Picture of the top's static drop from a sign-off run: VDD above, VSS below.

Each pixel is the worst drop of the cell terminals in a 1 um square, from blue (no drop) through
green and yellow to red at the scale's top (--scale, in mV); squares without a terminal stay grey.
A slice is one terminal at its centre in the analysis, so its whole outline takes that drop.
usage: drop_map.py RUN_DIR OUT.png [--scale MV]
"""
import argparse
import csv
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


panels = [colour(load("VDD", 0.7)), numpy.full((GAP, WIDTH, 3), 255, numpy.uint8), colour(load("VSS", 0.0))]
image = numpy.concatenate(panels)
raw = b"".join(b"\x00" + line.tobytes() for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
