#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of a functional ECO's cells
# ============================================================================
"""Draws the cells of an ECO layout by what the ECO did to them.

Cells kept from the start layout are grey, cells that the ECO added are red,
spare cells are blue and start cells that it removed are black. Macros and
hardened blocks are outlined.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from cell_census import cell_sizes  # noqa: E402
from congestion_map import write_png  # noqa: E402

KEPT = (200, 200, 200)
ADDED = (220, 30, 30)
SPARE = (30, 80, 230)
REMOVED = (0, 0, 0)
MACRO = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, flags=re.S | re.M)
    if not section:
        raise SystemExit(f'eco_picture: no components in {path}')
    cells = {}
    for statement in section.group(1).split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                          statement, flags=re.S)
        if match:
            name, master, x, y = match.groups()
            cells[name] = (master, int(x), int(y))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1600)
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    sizes = cell_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(x, y, w, h, colour, outline=False):
        x0 = int((x - die[0]) * scale)
        y0 = int((y - die[1]) * scale)
        x1 = max(x0 + 1, int((x + w * units - die[0]) * scale))
        y1 = max(y0 + 1, int((y + h * units - die[1]) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(width, x1)):
                if not outline or row in (y0, y1 - 1) or column in (x0, x1 - 1):
                    pixels[height - 1 - row][column] = colour

    counts = {'kept': 0, 'added': 0, 'spare': 0, 'removed': 0}
    layers = []
    for name, (master, x, y) in final.items():
        if master.startswith(('FILLER', 'TAPCELL')):
            continue
        size = sizes.get(master)
        if size is None:
            raise SystemExit(f'eco_picture: no size for {master}')
        if size[0] > 20:
            layers.append((0, x, y, size, MACRO, True))
        elif name.startswith('spare'):
            layers.append((3, x, y, size, SPARE, False))
            counts['spare'] += 1
        elif name in start:
            layers.append((1, x, y, size, KEPT, False))
            counts['kept'] += 1
        else:
            layers.append((2, x, y, size, ADDED, False))
            counts['added'] += 1
    for name, (master, x, y) in start.items():
        if name not in final and not master.startswith(('FILLER', 'TAPCELL')):
            layers.append((4, x, y, sizes.get(master, (0.2, 0.27)), REMOVED, False))
            counts['removed'] += 1
    for _, x, y, size, colour, outline in sorted(layers, key=lambda entry: entry[0]):
        box(x, y, size[0], size[1], colour, outline)
    flat = bytearray()
    for row in pixels:
        for colour in row:
            flat.extend(colour)
    write_png(args.png, width, height, flat)
    print(f"eco_picture: {args.png}, kept {counts['kept']}, added {counts['added']} (red), "
          f"spare {counts['spare']} (blue), removed {counts['removed']} (black)")


if __name__ == '__main__':
    main()
