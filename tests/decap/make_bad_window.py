"""Add a Metal1 bar 0.1 um beside a decap's VDD finger, so that the window must show one M1.b marker."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.window) as handle:
        x0, y0, x1, y1 = (float(value) for value in handle.read().split())
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"-\s+(\S+)\s+sg13g2_decap_8\s+[^;]*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s"
    for name, x, y in re.findall(pattern, text):
        left = int(x) / units
        bottom = int(y) / units
        if x0 + 5 < left < x1 - 10 and y0 + 5 < bottom < y1 - 10:
            break
    else:
        raise SystemExit("bad window: no sg13g2_decap_8 in the window")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    # The decap_8 VDD finger ends at x = 0.445 um, so a bar from 0.545 um leaves a 0.1 um gap.
    bar = db.DBox(left + 0.545, bottom + 2.4, left + 0.745, bottom + 3.0)
    top.shapes(layout.layer(8, 0)).insert(bar)
    layout.write(args.out)
    print(f"bad window: Metal1 bar at {bar} beside {name}")


if __name__ == "__main__":
    main()
