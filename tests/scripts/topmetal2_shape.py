"""Copy of the hand-off GDS with one TopMetal2 box in its top cell."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.bbox()
centre_x = (box.left + box.right) // 2
centre_y = (box.bottom + box.top) // 2
side = int(round(10.0 / layout.dbu))
top.shapes(layout.layer(134, 0)).insert(db.Box(centre_x, centre_y, centre_x + side, centre_y + side))
layout.write(args.out)
