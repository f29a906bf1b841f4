import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="7/0")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_base_layer.py: {args.source} has {len(tops)} top cells")
top = tops[0]

# ONE BOX AT THE CENTRE
number, datatype = (int(field) for field in args.layer.split("/"))
layer = layout.layer(number, datatype)
centre = top.bbox().center()
size = int(round(0.1 / layout.dbu))
top.shapes(layer).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))

# The target may be the source, so the copy is written beside it first.
os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
partial = args.target + ".part"
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(partial, options)
os.replace(partial, args.target)
print(f"fault: a 0.1 um box on {number}/{datatype} at ({centre.x * layout.dbu:g}, {centre.y * layout.dbu:g}) "
      f"in the top cell {top.name} of {args.target}")
