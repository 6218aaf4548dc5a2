#!/usr/bin/env python3
# ============================================================================
# metal_picture.py : picture of a metal-only ECO
# ============================================================================
"""Draws a metal-only ECO with its spare cells and rerouted nets.

Used spares are red and ringed, free spares blue, the touched nets' wires
green, and cells whose placement differs from the start layout black. The
panel under the whole partition enlarges the window around the used spares.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from cell_census import cell_sizes  # noqa: E402
from congestion_map import write_png  # noqa: E402
from eco_picture import read_def  # noqa: E402

# ----------------------------------------------------------------------------
# Colours and sizes
# ----------------------------------------------------------------------------
CELL       = (205, 205, 205)
CELL_EDGE  = (165, 165, 165)
MACRO      = (90, 90, 90)
FREE       = (30, 80, 230)
USED       = (220, 30, 30)
USED_EDGE  = (120, 0, 0)
WIRE       = (0, 165, 0)
MOVED      = (0, 0, 0)
FRAME      = (0, 0, 0)
BACKGROUND = (255, 255, 255)

ASPECT = 1.6
SMALLEST = 16.0
REACH = 20.0
MARGIN = 3.0
GAP = 12
RING = 9

SPARE = re.compile(r'^spare_g(\d+)_\w+?_\d+$')
POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


# ----------------------------------------------------------------------------
# Nets section
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace('\\', '')


def read_nets(path, wanted):
    text = open(path).read()
    start = re.search(r'^NETS \d+ ;', text, flags=re.M)
    end = re.search(r'^END NETS', text, flags=re.M)
    if not start or not end:
        raise SystemExit(f'metal_picture: no nets in {path}')
    connections = {}
    wiring = {}
    for statement in text[start.end():end.start()].split(';'):
        match = re.match(r'\s*-\s+(\S+)', statement)
        if not match:
            continue
        name = plain(match.group(1))
        head = statement.split('+', 1)[0]
        if 'spare_g' in head:
            clock = re.search(r'\+\s+USE\s+CLOCK\b', statement) is not None
            for cell, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                connections.setdefault(cell, []).append((name, clock))
        if name in wanted:
            wiring[name] = segments(statement)
    return connections, wiring


def segments(statement):
    routed = re.search(r'\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b', statement)
    if not routed:
        return []
    body = re.split(r'\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]', statement[routed.start() + 1:])[0]
    body = re.sub(r'RECT\s*\([^)]*\)', ' ', body)
    result = []
    for path in re.split(r'\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b', body):
        # A virtual point joins two pieces without metal, so the path restarts there.
        for piece in re.split(r'VIRTUAL\s*\([^)]*\)', path):
            previous = None
            for x, y in POINT.findall(piece):
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous and (x, y) != previous:
                    result.append((previous[0], previous[1], x, y))
                previous = (x, y)
    return result


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left = max(0, left)
        right = min(self.width, right)
        if right <= left:
            return
        run = bytes(colour) * (right - left)
        for row in range(max(0, top), min(self.height, bottom)):
            offset = (row * self.width + left) * 3
            self.pixels[offset:offset + len(run)] = run


class Panel:
    def __init__(self, canvas, area, left, top, width, height):
        self.canvas = canvas
        self.area = area
        self.left = left
        self.top = top
        self.width = width
        self.height = height
        self.scale = width / (area[2] - area[0])

    def column(self, x):
        return self.left + int((x - self.area[0]) * self.scale)

    def row(self, y):
        return self.top + self.height - int((y - self.area[1]) * self.scale)

    def fill(self, left, top, right, bottom, colour):
        self.canvas.fill(max(left, self.left), max(top, self.top),
                         min(right, self.left + self.width), min(bottom, self.top + self.height), colour)

    def box(self, x0, y0, x1, y1, colour, minimum=1):
        left, right = self.column(x0), max(self.column(x0) + minimum, self.column(x1))
        top, bottom = min(self.row(y1), self.row(y0) - minimum), self.row(y0)
        self.fill(left, top, right, bottom, colour)

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        left, right = self.column(x0), max(self.column(x0) + 1, self.column(x1))
        top, bottom = self.row(y1), max(self.row(y1) + 1, self.row(y0))
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def line(self, x0, y0, x1, y1, colour, thickness):
        column0, row0 = self.column(x0), self.row(y0)
        column1, row1 = self.column(x1), self.row(y1)
        steps = max(abs(column1 - column0), abs(row1 - row0), 1)
        half = thickness // 2
        for step in range(steps + 1):
            column = column0 + (column1 - column0) * step // steps
            row = row0 + (row1 - row0) * step // steps
            self.fill(column - half, row - half, column - half + thickness, row - half + thickness, colour)

    def ring(self, x, y, radius, colour, thickness=2):
        column, row = self.column(x), self.row(y)
        self.fill(column - radius, row - radius, column + radius + 1, row - radius + thickness, colour)
        self.fill(column - radius, row + radius + 1 - thickness, column + radius + 1, row + radius + 1, colour)
        self.fill(column - radius, row - radius, column - radius + thickness, row + radius + 1, colour)
        self.fill(column + radius + 1 - thickness, row - radius, column + radius + 1, row + radius + 1, colour)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    units, die, final = read_def(args.final)
    _, _, start = read_def(args.start)
    sizes = cell_sizes(args.lef)
    touched = [plain(line.strip()) for line in open(args.nets) if line.strip()]
    if not touched:
        raise SystemExit(f'metal_picture: no nets in {args.nets}')
    connections, wiring = read_nets(args.final, set(touched))

    # touched nets and their wire
    length = 0
    for name in touched:
        if name not in wiring:
            raise SystemExit(f'metal_picture: touched net {name} is not in {args.final}')
        if not wiring[name]:
            raise SystemExit(f'metal_picture: touched net {name} has no wire in {args.final}')
        length += sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in wiring[name])

    # cells by role
    # Spare flops are placed with their clock pin already on the tree, so a
    # clock net alone does not mark a spare as used.
    cells = []
    used = []
    free = 0
    moved = []
    for name, (master, x, y) in final.items():
        if master.startswith(('FILLER', 'TAPCELL')):
            continue
        size = sizes.get(master)
        if size is None:
            raise SystemExit(f'metal_picture: no size for {master}')
        corners = (x, y, x + int(size[0] * units), y + int(size[1] * units))
        spare = SPARE.match(name)
        if size[0] > 20:
            role = 'macro'
        elif spare:
            tie = f'spare_g{spare.group(1)}_tie'
            others = [net for net, clock in connections.get(name, []) if net != tie and not clock]
            role = 'used' if others else 'free'
        else:
            role = 'cell'
        if start.get(name) != (master, x, y):
            moved.append(corners)
        if role == 'used':
            used.append(corners)
        free += role == 'free'
        cells.append((role, corners))
    for name, (master, x, y) in start.items():
        if name not in final and not master.startswith(('FILLER', 'TAPCELL')):
            size = sizes.get(master, (0.2, 0.27))
            moved.append((x, y, x + int(size[0] * units), y + int(size[1] * units)))
    if not used:
        raise SystemExit(f'metal_picture: no used spare cell in {args.final}')

    # window around the used spares
    # Wire further than the reach from the used spares is left out of the
    # window, so a long net that was only extended does not shrink the view.
    middle_x = (min(c[0] for c in used) + max(c[2] for c in used)) / 2
    middle_y = (min(c[1] for c in used) + max(c[3] for c in used)) / 2
    xs = [c[0] for c in used] + [c[2] for c in used]
    ys = [c[1] for c in used] + [c[3] for c in used]
    for name in touched:
        for x0, y0, x1, y1 in wiring[name]:
            for x, y in ((x0, y0), (x1, y1)):
                if max(abs(x - middle_x), abs(y - middle_y)) <= REACH * units:
                    xs.append(x)
                    ys.append(y)
    window_width = max(max(xs) - min(xs), (max(ys) - min(ys)) * ASPECT) + 2 * MARGIN * units
    window_width = min(max(window_width, SMALLEST * units), die[2] - die[0])
    window_height = min(window_width / ASPECT, die[3] - die[1])
    middle_x = min(max((min(xs) + max(xs)) / 2, die[0] + window_width / 2), die[2] - window_width / 2)
    middle_y = min(max((min(ys) + max(ys)) / 2, die[1] + window_height / 2), die[3] - window_height / 2)
    window = (middle_x - window_width / 2, middle_y - window_height / 2,
              middle_x + window_width / 2, middle_y + window_height / 2)

    # canvas with whole view over enlarged window
    width = args.width
    whole_height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    zoom_height = max(1, int(width * window_height / window_width))
    canvas = Canvas(width, whole_height + GAP + zoom_height)
    whole = Panel(canvas, die, 0, 0, width, whole_height)
    zoom = Panel(canvas, window, 0, whole_height + GAP, width, zoom_height)

    # whole partition
    for role, corners in cells:
        if role == 'cell':
            whole.box(*corners, CELL)
    for role, corners in cells:
        if role == 'macro':
            whole.outline(*corners, MACRO)
        elif role == 'free':
            whole.box(*corners, FREE, minimum=2)
    for corners in moved:
        whole.box(*corners, MOVED, minimum=2)
    for name in touched:
        for segment in wiring[name]:
            whole.line(*segment, WIRE, 2)
    for corners in used:
        whole.box(*corners, USED, minimum=3)
        whole.ring((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2, RING, USED)
    whole.outline(*window, FRAME, 2)
    whole.outline(*die, FRAME)

    # enlarged window
    def inside(corners):
        return corners[2] > window[0] and corners[0] < window[2] and corners[3] > window[1] and corners[1] < window[3]

    for role, corners in cells:
        if not inside(corners):
            continue
        if role == 'macro':
            zoom.outline(*corners, MACRO, 2)
        elif role != 'used':
            zoom.box(*corners, FREE if role == 'free' else CELL)
            zoom.outline(*corners, CELL_EDGE)
    for corners in moved:
        if inside(corners):
            zoom.box(*corners, MOVED)
    for corners in used:
        zoom.box(*corners, USED)
    for name in touched:
        for segment in wiring[name]:
            zoom.line(*segment, WIRE, 3)
    for corners in used:
        zoom.outline(*corners, USED_EDGE, 2)
        padding = int(0.25 * units)
        zoom.outline(corners[0] - padding, corners[1] - padding, corners[2] + padding, corners[3] + padding, USED, 2)
    zoom.outline(*window, FRAME, 3)

    write_png(args.png, canvas.width, canvas.height, canvas.pixels)
    print(f'metal_picture: {args.png}, used spares {len(used)} (red), free spares {free} (blue), '
          f'touched nets {len(touched)} (green) with {length / units:.1f} um of wire, '
          f'placement changes {len(moved)} (black)')


if __name__ == '__main__':
    main()
