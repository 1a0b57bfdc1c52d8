"""Copy of the hand-off GDS with one Metal2 box in its top cell, where no Metal2 lies yet, so that
the copy differs from the original on Metal2 (10/0) alone, by the box's area."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="ocu")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"metal2 shape: no cell {args.top} in {args.gds}")
metal2 = layout.layer(10, 0)
side = int(round(5.0 / layout.dbu))
die = top.bbox()

# The first free square on a grid over the die, from its centre outwards
candidates = []
step = int(round(20.0 / layout.dbu))
for x in range(die.left + step, die.right - step - side, step):
    for y in range(die.bottom + step, die.top - step - side, step):
        candidates.append(db.Box(x, y, x + side, y + side))
centre = die.center()
candidates.sort(key=lambda box: abs(box.center().x - centre.x) + abs(box.center().y - centre.y))
for box in candidates:
    if top.begin_shapes_rec_touching(metal2, box).at_end():
        break
else:
    sys.exit("metal2 shape: no free square for the box")

top.shapes(metal2).insert(box)
layout.write(args.out)
area = box.area() * layout.dbu * layout.dbu
print(f"metal2 shape: box {box.to_dtype(layout.dbu)} on 10/0, {area:.3f} um2, in {args.out}")
