#!/usr/bin/env python3
"""Copy of a GDS with one placed cell of the top moved, as a faulty input for the layer comparison.

  gds_move_cell.py --master CELL --at X Y --by DX IN.gds OUT.gds   (um; X Y the placement's lower left corner)
"""

import argparse
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--master", required=True)
parser.add_argument("--at", nargs=2, type=float, required=True)
parser.add_argument("--by", type=float, required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
master = layout.cell(args.master)
if master is None:
    sys.exit("FAIL %s has no cell %s" % (args.source, args.master))

# The placement's corner is the lower left of the cell's boundary (prBoundary), which the cell's shapes can pass.
boundary_layer = layout.find_layer(189, 4)
boundary = master.dbbox_per_layer(boundary_layer) if boundary_layer is not None else master.dbbox()
if boundary.empty():
    boundary = master.dbbox()
found = []
for instance in top.each_inst():
    if instance.cell_index == master.cell_index():
        placed = instance.dcplx_trans * boundary
        if abs(placed.left - args.at[0]) < 0.005 and abs(placed.bottom - args.at[1]) < 0.005:
            found.append(instance)
if len(found) != 1:
    sys.exit("FAIL %d instances of %s at (%.2f %.2f) in %s, not one" % (len(found), args.master, *args.at, args.source))
found[0].transform(db.DTrans(args.by, 0))
layout.write(args.target)
print("moved %s at (%.2f %.2f) by %.2f um into %s" % (args.master, args.at[0], args.at[1], args.by, args.target))
