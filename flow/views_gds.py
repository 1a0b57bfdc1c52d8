"""Add the metal fill of a filled DEF and the front-end fill to the merged GDS, as shapes of its top cell."""

import argparse
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"views: {message}")


# Layer and datatype of each metal's fill, from the platform's stream map
def fill_layers(map_path):
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and "FILL" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        fail(f"{map_path} maps no fill layer")
    return layers


def fill_boxes(def_path):
    units = None
    boxes = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["FILLS"]:
                inside = True
            elif words[:2] == ["END", "FILLS"]:
                break
            elif inside and words[:1] == ["-"]:
                # - LAYER Metal1 RECT ( x0 y0 ) ( x1 y1 ) ;
                if len(words) != 13 or words[1] != "LAYER" or words[3] != "RECT":
                    fail(f"unread fill line in {def_path}: {line.strip()}")
                boxes.append((words[2], int(words[5]), int(words[6]), int(words[9]), int(words[10])))
    if units is None:
        fail(f"{def_path} gives no distance units")
    if not boxes:
        fail(f"{def_path} has no fill")
    return units, boxes


# Front-end fill
# Squares of Activ filler go where no cell or macro lies, that is into the core's margin, the
# macros' halos and the row pieces taken out between macros. They keep a margin from every
# instance's outline, which holds all of its Activ, GatPoly, contacts and wells, and a margin
# inside the block's outline.
def activ_fill(layout, top, layer, size, pitch, keepout, edge):
    dbu = layout.dbu
    occupied = db.Region()
    for instance in top.each_inst():
        occupied.insert(instance.bbox())
    occupied.merge()
    area = db.Region(top.bbox()).sized(-int(round(edge / dbu))) - occupied.sized(int(round(keepout / dbu)))
    side = int(round(size / dbu))
    step = int(round(pitch / dbu))
    outline = top.bbox()
    squares = db.Region()
    for polygon in area.each():
        box = polygon.bbox()
        x0 = outline.left + ((box.left - outline.left) // step) * step
        y0 = outline.bottom + ((box.bottom - outline.bottom) // step) * step
        for x in range(x0, box.right, step):
            for y in range(y0, box.top, step):
                squares.insert(db.Box(x, y, x + side, y + side))
    squares = squares.inside(area)
    shapes = top.shapes(layout.layer(*layer))
    for polygon in squares.each():
        shapes.insert(polygon)
    return squares.count(), squares.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--activ-layer", help="layer/datatype of the Activ filler")
    parser.add_argument("--activ-size", type=float, default=3.4)
    parser.add_argument("--activ-pitch", type=float, default=5.0)
    parser.add_argument("--activ-keepout", type=float, default=1.2)
    parser.add_argument("--activ-edge", type=float, default=1.0)
    args = parser.parse_args()

    layers = fill_layers(args.map)
    units, boxes = fill_boxes(args.def_file)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        fail(f"DEF units of {units} per um do not fall on the GDS grid of {layout.dbu} um")
    scale = int(round(scale))

    counts = {}
    for name, x0, y0, x1, y1 in boxes:
        if name not in layers:
            fail(f"the stream map has no fill layer for {name}")
        layer = layout.layer(*layers[name])
        top.shapes(layer).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
        counts[name] = counts.get(name, 0) + 1

    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"gds: {len(boxes)} fill shapes added ({summary})")

    if args.activ_layer:
        layer, datatype = (int(word) for word in args.activ_layer.split("/"))
        count, area = activ_fill(layout, top, (layer, datatype), args.activ_size, args.activ_pitch,
                                 args.activ_keepout, args.activ_edge)
        if count == 0:
            fail("no Activ fill fits")
        print(f"gds: {count} Activ fill squares added, {area:.0f} um2")

    layout.write(args.out)


if __name__ == "__main__":
    main()
