"""Merge the routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import os
import sys

import klayout.db as db


def load(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder.
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # 0: a macro's own layout where one is given, else its LEF
    config.macro_resolution_mode = 0
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: no cell {name} in the DEF")
    return cell


# Every placed master must come from a GDS, not from its LEF abstract: an abstract has pins and
# obstructions but no devices, and the decks would read it as an empty box.
def check_masters(layout, top, gds_files):
    known = set()
    for path in gds_files:
        other = db.Layout()
        other.read(path)
        known.update(cell.name for cell in other.each_cell())
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA_") or name.startswith("via"):
            continue
        if name.split("$")[0] not in known:
            missing.add(name)
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout, such as {sorted(missing)[:5]}")


# The decks take a pin shape (datatype 2) as a pin only where drawn metal (datatype 0) lies
# under it. The DEF reader draws both from the map, so any pin left bare is copied to metal.
def cover_pins(layout, top, metal_layers):
    bare_total = 0
    for number in metal_layers:
        pin = layout.find_layer(number, 2)
        if pin is None:
            continue
        drawn = layout.layer(number, 0)
        pins = db.Region(top.shapes(pin))
        bare = pins - db.Region(top.shapes(drawn))
        if not bare.is_empty():
            bare_total += bare.count()
            top.shapes(drawn).insert(pins)
    return bare_total


def count_labels(layout, top, metal_layers):
    labels = set()
    for number in metal_layers:
        layer = layout.find_layer(number, 25)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels.add(shape.text_string)
    return labels


def def_pins(path):
    pins = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                pins.add(line.split()[1].replace("\\", ""))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = load(args)
    top = top_cell(layout, args.top)
    check_masters(layout, top, args.gds)

    # Metal1 to Metal5 and TopMetal1, by GDS layer number
    metal_layers = [8, 10, 30, 50, 67, 126]
    bare = cover_pins(layout, top, metal_layers)
    if bare:
        print(f"gds: {bare} pin shapes had no metal under them and were copied to it")

    missing = def_pins(args.def_file) - count_labels(layout, top, metal_layers)
    if missing:
        sys.exit(f"gds: {len(missing)} pins have no label, such as {sorted(missing)[:5]}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(list(top.each_child_cell()))} masters")


if __name__ == "__main__":
    main()
