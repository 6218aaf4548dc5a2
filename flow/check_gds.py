# ============================================================================
# check_gds.py : hand-off GDS read back against its abstract
# ============================================================================

import argparse
import re
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--child", action="append", default=[], help="CELL=COUNT placed under the top")
parser.add_argument("--empty", default="fakeram")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

problems = []
layout = pya.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    problems.append(f"top cells {tops}, not {arguments.top}")
top = layout.cell(arguments.top)

# ----------------------------------------------------------------------------
# Outline against the abstract's size
# ----------------------------------------------------------------------------
with open(arguments.lef) as file:
    size = re.search(rf"MACRO {arguments.top}\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", file.read(), re.S)
if not size:
    problems.append(f"no size of {arguments.top} in {arguments.lef}")
box = top.dbbox() if top else pya.DBox()
if size and top:
    width, height = float(size.group(1)), float(size.group(2))
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        problems.append(f"shapes reach {box} outside the abstract's {width} x {height} um")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        problems.append(f"shapes span {box.width():.3f} x {box.height():.3f} um of the abstract's {width} x {height}")

# ----------------------------------------------------------------------------
# Placed blocks, and a layout for every cell but the macros
# ----------------------------------------------------------------------------
counts = {}
empty = []
if top:
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(arguments.empty):
            empty.append(cell.name)
for child in arguments.child:
    name, count = child.split("=")
    if counts.get(name, 0) != int(count):
        problems.append(f"{counts.get(name, 0)} instances of {name}, not {count}")
if empty:
    problems.append(f"cells without a layout: {' '.join(sorted(empty)[:5])}")

line = (f"{'FAIL' if problems else 'PASS'} layout {arguments.gds.split('/')[-1]}: top {arguments.top}, "
        f"{box.width():.3f} x {box.height():.3f} um, {len(list(top.each_child_cell())) if top else 0} cells below it"
        + (", " + "; ".join(problems) if problems else ""))
with open(arguments.report, "w") as file:
    file.write(line + "\n")
print(line)
sys.exit(1 if problems else 0)
