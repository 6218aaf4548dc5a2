#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow by region, with a picture
# ============================================================================
"""Sums the router's congestion report by region of the cluster floorplan.

Regions: the south strip, the north strip, the band of partitions (over a
partition or in a channel between two). The picture shows the die at one
pixel a micron, partitions in grey, horizontal overflow in red and vertical
overflow in blue, brighter with more tracks over.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import OrderedDict


def read_report(path):
    entries = []
    direction = None
    overflow = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            direction = "H" if "Horizontal" in line else "V" if "Vertical" in line else None
            if direction is None:
                sys.exit(f"congestion_map: unknown violation type: {line}")
        elif line.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", line)
            if not match:
                sys.exit(f"congestion_map: no figure in: {line}")
            overflow = int(match.group(1))
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("on Layer")[0])]
            if len(numbers) != 4 or direction is None or overflow is None:
                sys.exit(f"congestion_map: unparsed entry: {line}")
            entries.append((direction, overflow, numbers))
            direction = overflow = None
        elif line and not line.startswith("srcs:"):
            sys.exit(f"congestion_map: unparsed line: {line}")
    return entries


def read_floorplan(def_file, lef_file, block):
    size = None
    macro = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro == block and len(words) >= 4 and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
    if size is None:
        sys.exit(f"congestion_map: no SIZE of {block} in {lef_file}")
    units = die = None
    partitions = []
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (values[2] / units, values[3] / units)
        match = re.match(r"\s*- \S+ " + re.escape(block) + r" .*?\( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = float(match.group(1)) / units, float(match.group(2)) / units
            partitions.append((x, y, x + size[0], y + size[1]))
        if line.startswith("END COMPONENTS"):
            break
    if not partitions or die is None:
        sys.exit(f"congestion_map: no {block} or die area in {def_file}")
    return die, sorted(partitions)


def region_of(x, y, partitions):
    bottom = min(box[1] for box in partitions)
    top = max(box[3] for box in partitions)
    if y < bottom:
        return "south strip"
    if y >= top:
        return "north strip"
    if any(box[0] <= x < box[2] for box in partitions):
        return "over partitions"
    return "channels"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--block", default="ixe_engine")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels a micron")
    parser.add_argument("--png")
    parser.add_argument("report")
    args = parser.parse_args()

    entries = read_report(args.report)
    die, partitions = read_floorplan(args.def_file, args.lef, args.block)

    totals = OrderedDict((name, {"H": [0, 0], "V": [0, 0]})
                         for name in ("north strip", "south strip", "over partitions", "channels"))
    for direction, overflow, (x0, y0, x1, y1) in entries:
        region = region_of((x0 + x1) / 2, (y0 + y1) / 2, partitions)
        totals[region][direction][0] += 1
        totals[region][direction][1] += overflow
    print("%-16s %12s %12s %12s %12s" % ("region", "H edges", "H tracks", "V edges", "V tracks"))
    for name, figures in totals.items():
        print("%-16s %12d %12d %12d %12d" % (name, figures["H"][0], figures["H"][1], figures["V"][0], figures["V"][1]))
    print("%-16s %12d %12d %12d %12d" % ("total",
          sum(f["H"][0] for f in totals.values()), sum(f["H"][1] for f in totals.values()),
          sum(f["V"][0] for f in totals.values()), sum(f["V"][1] for f in totals.values())))

    if args.png:
        width = int(die[0] * args.scale) + 1
        height = int(die[1] * args.scale) + 1
        pixels = bytearray([255]) * (width * height * 3)
        def paint(x0, y0, x1, y1, colour, blend=False):
            for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
                row = height - 1 - py
                for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                    at = (row * width + px) * 3
                    if blend:
                        pixels[at:at + 3] = bytes(min(p, c) for p, c in zip(pixels[at:at + 3], colour))
                    else:
                        pixels[at:at + 3] = bytes(colour)
        for box in partitions:
            paint(*box, (215, 215, 215))
        for direction, overflow, (x0, y0, x1, y1) in entries:
            level = max(0, 200 - 40 * overflow)
            colour = (255, level, level) if direction == "H" else (level, level, 255)
            paint(x0 - 1, y0 - 1, x1 + 1, y1 + 1, colour, blend=True)
        write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
