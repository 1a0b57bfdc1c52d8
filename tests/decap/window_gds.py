"""Cut a window of a routed DEF, merged with the kit's cell layouts, into its own GDS."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import gds  # noqa: E402

# Metal1 to Metal5 and TopMetal1, by GDS layer number, as flow/gds.py covers them
METAL_LAYERS = [8, 10, 30, 50, 67, 126]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, help="file with x0 y0 x1 y1 in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.window) as handle:
        x0, y0, x1, y1 = (float(value) for value in handle.read().split())

    layout = gds.load(args)
    top = gds.top_cell(layout, args.top)
    gds.check_masters(layout, top, args.gds)
    gds.cover_pins(layout, top, METAL_LAYERS)

    # Clipping cuts shapes at the window edge, so markers within a micron of it are dropped later.
    box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    window = layout.clip(top.cell_index(), box)
    layout.cell(window).name = f"{args.top}_window"

    save = db.SaveLayoutOptions()
    save.select_cell(window)
    layout.write(args.out, save)
    print(f"window: wrote {args.out}, {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um")


if __name__ == "__main__":
    main()
