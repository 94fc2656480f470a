import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE KIT'S LAYER MAP
# Every LEF is named here, so nothing depends on the folder of the DEF. Cells
# come in as ghost cells, which the GDS libraries then fill. The reader takes a
# relative LEF path from the DEF's folder and puts an empty stand-in in place
# of a macro that it cannot find, which then lands mirrored at the wrong place,
# so every path is made absolute first.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: the DEF gave {len(top_cells)} top cells")
top = top_cells[0]

# CELL LAYOUTS
# A cell that an earlier library already gave is kept, so that a block's GDS,
# which holds the standard cells too, adds no second copy of them.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for library in args.gds:
    layout.read(library, merge)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allowed = re.compile(args.allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if allowed.search(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# No time stamps, so that the same layout always streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: {args.out} with {layout.cells()} cells under {top.name}")
