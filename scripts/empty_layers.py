"""Fail when the block's GDS draws on a layer that the chip owns above the block."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", action="append", required=True, help="NAME=LAYER/DATATYPE")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"EMPTY_LAYERS FAIL: no cell {args.top} in {args.gds}")

    failed = False
    for entry in args.layer:
        name, _, numbers = entry.partition("=")
        layer, datatype = (int(word) for word in numbers.split("/"))
        index = layout.find_layer(layer, datatype)
        shapes = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
        print(f"empty layers: {name} ({layer}/{datatype}) holds {shapes} shapes")
        failed = failed or shapes > 0
    print("EMPTY_LAYERS FAIL" if failed else "EMPTY_LAYERS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
