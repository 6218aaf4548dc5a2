# ============================================================================
# gds.py : stream a routed DEF and merge the cell layouts
# ============================================================================

import argparse
import os

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--empty", default="fakeram")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Reader options from the platform's technology
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and a
# missing LEF costs the signal vias with only a warning. The LEF files are
# therefore given here with full paths.
technology = pya.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False

# Standard cells come in as empty cells, to be filled from their GDS below
# rather than drawn from their LEF pins.
lefdef.macro_resolution_mode = 2

# ----------------------------------------------------------------------------
# Design and cell layouts
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# A cell that an earlier file already gave a layout, such as a standard cell
# inside a partition's GDS, keeps it, so no shape is read twice.
cells_options = pya.LoadLayoutOptions()
cells_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in arguments.cells:
    layout.read(path, cells_options)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every cell below the top must now have a layout, except the macros that
# have none.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(arguments.empty):
        missing.append(cell.name)
if missing:
    raise SystemExit("gds: no layout for " + " ".join(sorted(missing)[:10]))

# ----------------------------------------------------------------------------
# Top cell alone, with what it calls
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# No timestamps, so that the same layout gives the same file and the stages
# behind it are not redone
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(arguments.out, options)
print(f"gds: {arguments.out}, {len(list(result_top.each_child_cell()))} cells under {top.name}")
