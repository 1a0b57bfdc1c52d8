"""Density of each layer of a filled GDS, over the die and in 800 um windows, as an RST table."""

import argparse
import multiprocessing

import klayout.db as db

# Drawn and filler datatypes of each layer that the kit's density rules count
LAYERS = [
    ("Activ", 1),
    ("GatPoly", 5),
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWN = 0
FILLER = 22
WINDOW = 800.0
STEP = 400.0


# Windows of 800 um at a 400 um step from the die's lower left corner, and a last row and column
# flush with the top and right edges where the step falls short of them
def window_starts(length):
    starts = []
    start = 0.0
    while start + WINDOW <= length + 1e-6:
        starts.append(start)
        start += STEP
    if not starts:
        return [0.0]
    if starts[-1] + WINDOW < length - 1e-6:
        starts.append(length - WINDOW)
    return starts


def measure(job):
    path, name, layer = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    region = db.Region()
    for datatype in (DRAWN, FILLER):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    die = top.bbox()
    width = die.width() * dbu
    height = die.height() * dbu
    total = region.area() * dbu * dbu / (width * height)
    windows = []
    for x in window_starts(width):
        for y in window_starts(height):
            box = db.Box(die.left + int(round(x / dbu)), die.bottom + int(round(y / dbu)),
                         die.left + int(round(min(x + WINDOW, width) / dbu)),
                         die.bottom + int(round(min(y + WINDOW, height) / dbu)))
            inside = (region & db.Region(box)).area()
            windows.append((inside / box.area(), x, y))
    low = min(windows)
    high = max(windows)
    return name, total, low, high, len(windows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(args.gds, name, layer) for name, layer in LAYERS]
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(measure, jobs)

    print(args.title)
    print()
    print("=========  ======  =====================  =====================  =======")
    print("layer      die     lowest window          highest window         windows")
    print("=========  ======  =====================  =====================  =======")
    for name, total, low, high, count in rows:
        low_text = f"{100 * low[0]:.2f}% at ({low[1]:.0f}, {low[2]:.0f})"
        high_text = f"{100 * high[0]:.2f}% at ({high[1]:.0f}, {high[2]:.0f})"
        print(f"{name:<9}  {100 * total:5.2f}%  {low_text:<21}  {high_text:<21}  {count:>7}")
    print("=========  ======  =====================  =====================  =======")


if __name__ == "__main__":
    main()
