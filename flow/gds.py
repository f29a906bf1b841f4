import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

# READ THE DEF
# LEF paths in a .lyt count from the DEF's folder, and a missing technology
# LEF costs every via with only a warning, so the LEFs are given with full
# paths here instead. Cells get no LEF geometry: their layout comes from the
# PDK's GDS below.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: the DEF gives {len(tops)} top cells")
top = tops[0]

# MERGE THE CELLS
for gds in args.gds:
    layout.read(gds)

empty = []
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# WRITE
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.out, save)
used = len(top.called_cells())
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
print(f"gds: {args.out}, top cell {top.name}, {used} cells used, {shapes} shapes in the top cell")
