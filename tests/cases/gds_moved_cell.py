# ------------------------------------------------------------------
# gds_moved_cell.py    copies a GDS with one standard cell moved
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="IN.gds")
parser.add_argument("target", metavar="OUT.gds")
parser.add_argument("--cell", default="NAND2xp5_ASAP7_75t_R", help="master of the cell to move")
parser.add_argument("--step", type=float, default=0.054, help="move east, in um (one site)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()

# The lowest, then westernmost, instance of the master
chosen = None
for instance in top.each_inst():
    if instance.cell.name == args.cell:
        place = (instance.trans.disp.y, instance.trans.disp.x)
        if chosen is None or place < chosen[0]:
            chosen = (place, instance)
if chosen is None:
    sys.exit("gds_moved_cell: no instance of %s in %s" % (args.cell, args.source))

instance = chosen[1]
old = str(instance.dcplx_trans)
instance.transform(db.Trans(db.Vector(round(args.step / layout.dbu), 0)))
print("gds_moved_cell: %s moved from %s to %s" % (args.cell, old, instance.dcplx_trans))
layout.write(args.target)
