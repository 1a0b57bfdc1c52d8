"""Count the DRC markers of a window by rule, and name the cells around the chosen rules' markers."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


def marker_box(value):
    coordinates = [float(number) for number in re.findall(NUMBER, value.split(":", 1)[1])]
    xs = coordinates[0::2]
    ys = coordinates[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_markers(path, top):
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        cell = item.find("cell").text
        # A marker in a cell's own coordinates can't be placed in the window, so the run must be flat.
        if cell != top:
            sys.exit(f"markers: {rule} marker in cell {cell}, run the deck in flat mode")
        values = [value.text for value in item.find("values")]
        shapes = [value for value in values if not value.startswith("text:")]
        # Density rules report on the whole window in text only, and a small window fails them anyway.
        if not shapes:
            markers.append((rule, None))
        for value in shapes:
            markers.append((rule, marker_box(value)))
    return markers


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(def_file, sizes, window, reach):
    x0, y0, x1, y1 = window
    cells = []
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, master, x, y, orient in pattern.findall(body):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / units
        bottom = int(y) / units
        if left + width < x0 - reach or left > x1 + reach or bottom + height < y0 - reach or bottom > y1 + reach:
            continue
        cells.append((name.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, help="file with x0 y0 x1 y1 in um")
    parser.add_argument("--margin", type=float, default=1.0, help="markers this near the cut are artefacts of it")
    parser.add_argument("--rule", action="append", default=[], help="rule whose markers are listed with their cells")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    with open(args.window) as handle:
        window = tuple(float(value) for value in handle.read().split())
    x0, y0, x1, y1 = window
    markers = read_markers(args.lyrdb, args.top)

    inside = Counter()
    at_edge = Counter()
    whole = Counter()
    listed = []
    for rule, box in markers:
        if box is None:
            whole[rule] += 1
            continue
        left, bottom, right, top = box
        if left < x0 + args.margin or bottom < y0 + args.margin or right > x1 - args.margin or top > y1 - args.margin:
            at_edge[rule] += 1
            continue
        inside[rule] += 1
        if rule in args.rule:
            listed.append((rule, (left, bottom, right, top)))

    for rule in sorted(set(inside) | set(at_edge)):
        print(f"rule {rule}: {inside[rule]} inside, {at_edge[rule]} at the cut")
    for rule in sorted(whole):
        print(f"rule {rule}: window density only")
    print(f"total: {sum(inside.values())} inside, {sum(at_edge.values())} at the cut")
    for rule in args.rule:
        print(f"chosen {rule}: {inside[rule]} inside")

    cells = read_cells(args.def_file, read_sizes(args.lef), window, 5.0) if args.def_file and listed else []
    for rule, (left, bottom, right, top) in listed:
        near = [cell for cell in cells
                if cell[2] <= right + 0.2 and cell[4] >= left - 0.2 and cell[3] <= top and cell[5] >= bottom]
        names = ", ".join(f"{name} ({master})" for name, master, *_ in near)
        print(f"marker {rule} at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}): {names}")
    if listed:
        sys.exit(1)


if __name__ == "__main__":
    main()
