"""Per-layer comparison of two GDS files of the block, for the masks that a release changes.

The XOR runs flat in tiles on threads, because deep mode took 108 s for Metal1 alone between
releases 1.1 and 1.2, against 7 s in tiles. A layer differs when its XOR has area or its labels
differ. Shape counts that differ over the same geometry are noted but leave the layer the same.
"""

import argparse
import collections
import hashlib
import os
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PREFIX = "mask compare:"
# The instance name that KLayout's DEF reader attaches to each placed cell
NAME_PROPERTY = 1


class CompareError(Exception):
    pass


# Layer names

def read_map(path):
    """(layer, datatype) -> uses in the platform's layer map, such as 'Metal1 FILL'."""
    if not os.path.isfile(path):
        raise CompareError(f"layer map {path} does not exist")
    uses = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise CompareError(f"unparsed layer-map line {path}:{number}: {text}")
            name, purpose, layer, datatype = fields
            use = f"{name} {purpose}"
            entry = uses.setdefault((int(layer), int(datatype)), [])
            if use not in entry:
                entry.append(use)
    if not uses:
        raise CompareError(f"layer map {path} names no layer")
    return {key: "; ".join(value) for key, value in uses.items()}


def read_properties(path):
    """(layer, datatype) -> name in the kit's KLayout layer properties, such as 'Metal1.filler'."""
    if not os.path.isfile(path):
        raise CompareError(f"layer properties {path} do not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.strip().partition("/")
        if not layer.isdigit() or not datatype.isdigit():
            raise CompareError(f"unparsed layer source '{source}' of {name} in {path}")
        names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CompareError(f"layer properties {path} name no layer")
    return names


# Layouts

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def load(path, top_name, role):
    if not os.path.isfile(path):
        raise CompareError(f"{role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read the {role} GDS {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"the {role} GDS {path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"{PREFIX} note: the {role} GDS has other top cells, not compared: {', '.join(sorted(others)[:5])}")
    return layout, top


def scan(layout, top):
    """Placements of each cell under the top, and the top cell's own instances."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placements = collections.defaultdict(int)
    placements[top.cell_index()] = 1
    named = {}
    unnamed = collections.Counter()
    at_top_list = []
    duplicates = 0
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        cell = layout.cell(index)
        at_top = index == top.cell_index()
        for inst in cell.each_inst():
            placements[inst.cell_index] += count * inst.size()
            if not at_top:
                continue
            place = str(inst.dcplx_trans)
            if inst.is_regular_array():
                place += f" array {inst.a} x{inst.na} {inst.b} x{inst.nb}"
            at_top_list.append((inst.cell_index, place))
            name = inst.property(NAME_PROPERTY) if inst.has_prop_id() else None
            if name is None:
                unnamed[(names[inst.cell_index], place)] += 1
            elif name in named:
                duplicates += 1
                unnamed[(names[inst.cell_index], place)] += 1
            else:
                named[str(name)] = (names[inst.cell_index], place)
    return {
        "placements": placements,
        "named": named,
        "unnamed": unnamed,
        "instances": at_top_list,
        "duplicates": duplicates,
        "children": {names[index] for index in top.each_child_cell()},
        "cells": sum(1 for index in placements if placements[index]),
    }


def layer_counts(layout, placements):
    """(layer, datatype) -> (shapes, texts) counted through the top cell."""
    counts = {}
    for info in layout.layer_infos():
        index = layout.find_layer(info.layer, info.datatype)
        shapes = texts = 0
        for cell_index, count in placements.items():
            if not count:
                continue
            cell_shapes = layout.cell(cell_index).shapes(index)
            size = cell_shapes.size()
            if size:
                shapes += count * size
                texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        key = (info.layer, info.datatype)
        old_shapes, old_texts = counts.get(key, (0, 0))
        counts[key] = (old_shapes + shapes, old_texts + texts)
    return counts


def flat_labels(layout, top, key):
    """The texts of a layer, as strings and places in the top cell."""
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())


def top_labels(layout, top, key):
    """The texts drawn in the top cell itself."""
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts))


def label_signatures(layout, top, keys, placements):
    """A digest of the texts of each cell under the top, through its own instances, over the layers
    given; None for a cell without texts. Cells of equal digest draw the same texts."""
    indexes = [(key, layout.find_layer(*key)) for key in keys]
    indexes = [(key, index) for key, index in indexes if index is not None]
    signatures = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == top.cell_index() or not placements.get(cell_index):
            continue
        cell = layout.cell(cell_index)
        entries = []
        for key, index in indexes:
            entries += [f"{key} {shape.text}" for shape in cell.shapes(index).each(db.Shapes.STexts)]
        for inst in cell.each_inst():
            child = signatures.get(inst.cell_index)
            if child is not None:
                array = f" {inst.a} x{inst.na} {inst.b} x{inst.nb}" if inst.is_regular_array() else ""
                entries.append(f"{child} {inst.dcplx_trans}{array}")
        signatures[cell_index] = hashlib.sha1("\n".join(sorted(entries)).encode()).hexdigest() if entries else None
    return signatures


def compare_labels(old, new, old_scan, new_scan, keys):
    """Label changes per layer: the size of the symmetric difference of the two files' texts.
    When the top cell places the same cells of the same texts at the same places in both files,
    only the top cell's own texts can differ, and the texts below it are not flattened."""
    placed = []
    for (layout, top), found in ((old, old_scan), (new, new_scan)):
        signatures = label_signatures(layout, top, keys, found["placements"])
        placed.append(collections.Counter((signatures[index], place) for index, place in found["instances"]
                                          if signatures.get(index) is not None))
    flatten = placed[0] != placed[1]
    changes = {}
    for key in keys:
        if flatten:
            old_labels, new_labels = flat_labels(*old, key), flat_labels(*new, key)
        else:
            old_labels, new_labels = top_labels(*old, key), top_labels(*new, key)
        changes[key] = sum((old_labels - new_labels).values()) + sum((new_labels - old_labels).values())
    return changes, flatten


# XOR

class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            self.total += int(value)


def xor_tiles(old, new, keys, threads, tile_um):
    """Area of old XOR new per layer, in database units squared, flat in tiles."""
    (old_layout, old_top), (new_layout, new_top) = old, new
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old_layout.dbu
    processor.tile_size(tile_um, tile_um)
    sums = {}
    for number, key in enumerate(keys):
        for side, (layout, top) in (("a", old), ("b", new)):
            index = layout.find_layer(*key)
            source = top.begin_shapes_rec(index) if index is not None else db.Region()
            processor.input(f"{side}{number}", source)
        sums[key] = AreaSum()
        processor.output(f"o{number}", sums[key])
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}).area(_tile.bbox))")
    if keys:
        processor.execute("mask compare")
    return {key: receiver.total for key, receiver in sums.items()}


def xor_deep(old, new, keys, threads):
    """The same areas from deep-mode regions (slow between two different layouts)."""
    store = db.DeepShapeStore()
    store.threads = threads
    areas = {}
    for key in keys:
        regions = []
        for layout, top in (old, new):
            index = layout.find_layer(*key)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        areas[key] = (regions[0] ^ regions[1]).area()
    return areas


# Report

def layer_name(key, kit_names, map_uses):
    if key in kit_names:
        return kit_names[key]
    if key in map_uses:
        return map_uses[key].split(";")[0]
    return "(unnamed)"


def compare_hierarchy(old, new):
    rows = []
    removed_cells = sorted(old["children"] - new["children"])
    added_cells = sorted(new["children"] - old["children"])
    rows.append(("cells placed in the top", len(old["children"]), len(new["children"]),
                 len(added_cells), len(removed_cells), "", ""))

    old_named, new_named = old["named"], new["named"]
    removed = sorted(set(old_named) - set(new_named))
    added = sorted(set(new_named) - set(old_named))
    common = set(old_named) & set(new_named)
    moved = sorted(name for name in common if old_named[name][1] != new_named[name][1])
    recelled = sorted(name for name in common if old_named[name][0] != new_named[name][0])
    rows.append(("named instances", len(old_named), len(new_named), len(added), len(removed),
                 len(moved), len(recelled)))

    unnamed_removed = old["unnamed"] - new["unnamed"]
    unnamed_added = new["unnamed"] - old["unnamed"]
    rows.append(("unnamed instances (vias)", sum(old["unnamed"].values()), sum(new["unnamed"].values()),
                 sum(unnamed_added.values()), sum(unnamed_removed.values()), "", ""))

    examples = {
        "cells added": added_cells, "cells removed": removed_cells,
        "instances added": added, "instances removed": removed, "instances moved": moved,
        "instances with another cell": recelled,
        "unnamed added": [f"{cell} at {place}" for cell, place in sorted(unnamed_added)],
        "unnamed removed": [f"{cell} at {place}" for cell, place in sorted(unnamed_removed)],
    }
    differs = any(row[3] or row[4] or row[5] or row[6] for row in rows)
    return rows, examples, differs


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_atomic(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map (sg13g2.map)")
    parser.add_argument("--lyp", action="append", default=[],
                        help="the kit's KLayout layer properties, for the layers the map does not name")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--tsv", help="every layer's row, tab-separated")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=200.0, help="tile side in um")
    parser.add_argument("--mode", choices=["tiles", "deep"], default="tiles")
    parser.add_argument("--examples", type=int, default=5, help="names printed per kind of placement change")
    args = parser.parse_args()

    started = time.time()
    try:
        map_uses = read_map(args.map)
        kit_names = {}
        for path in args.lyp:
            for key, name in read_properties(path).items():
                kit_names.setdefault(key, name)

        old = load(args.old, args.top, "old")
        new = load(args.new, args.top, "new")
        if abs(old[0].dbu - new[0].dbu) > 1e-12:
            raise CompareError(f"the database units differ: {old[0].dbu} um in {args.old}, "
                               f"{new[0].dbu} um in {args.new}")
    except CompareError as error:
        print(f"MASK_COMPARE FAIL: {error}", file=sys.stderr)
        return 1
    dbu = old[0].dbu
    read_time = time.time() - started

    step = time.time()
    old_scan = scan(*old)
    new_scan = scan(*new)
    old_counts = layer_counts(old[0], old_scan["placements"])
    new_counts = layer_counts(new[0], new_scan["placements"])
    scan_time = time.time() - step

    # Every layer of either file, every layer of the map, and every drawn and filler layer of the kit
    kit_keys = {key for key, name in kit_names.items() if name.rsplit(".", 1)[-1] in ("drawing", "filler")}
    keys = sorted(set(old_counts) | set(new_counts) | set(map_uses) | kit_keys)
    drawn = [key for key in keys if old_counts.get(key, (0, 0))[0] - old_counts.get(key, (0, 0))[1] > 0
             or new_counts.get(key, (0, 0))[0] - new_counts.get(key, (0, 0))[1] > 0]

    step = time.time()
    if args.mode == "tiles":
        areas = xor_tiles(old, new, drawn, args.threads, args.tile)
    else:
        areas = xor_deep(old, new, drawn, args.threads)
    xor_time = time.time() - step

    step = time.time()
    text_keys = [key for key in keys if old_counts.get(key, (0, 0))[1] or new_counts.get(key, (0, 0))[1]]
    changes, flattened = compare_labels(old, new, old_scan, new_scan, text_keys)
    label_time = time.time() - step

    rows = []
    for key in keys:
        old_shapes, old_texts = old_counts.get(key, (0, 0))
        new_shapes, new_texts = new_counts.get(key, (0, 0))
        label_changes = changes.get(key, 0)
        area = areas.get(key, 0) * dbu * dbu
        differs = areas.get(key, 0) > 0 or label_changes > 0
        note = ""
        if not differs and (old_shapes, old_texts) != (new_shapes, new_texts):
            note = "shape counts differ over the same geometry"
        rows.append({
            "key": key, "name": layer_name(key, kit_names, map_uses), "map": map_uses.get(key, ""),
            "old": old_shapes, "new": new_shapes, "old_labels": old_texts, "new_labels": new_texts,
            "label_changes": label_changes, "area": area, "verdict": "differs" if differs else "same",
            "note": note,
        })

    hierarchy_rows, examples, hierarchy_differs = compare_hierarchy(old_scan, new_scan)

    for row in rows:
        layer = f"{row['name']} ({row['key'][0]}/{row['key'][1]})"
        text = f"{PREFIX} {layer}: old {row['old']}, new {row['new']} shapes, XOR {row['area']:.3f} um2"
        if row["old_labels"] or row["new_labels"]:
            text += f", {row['label_changes']} label changes"
        if row["note"]:
            text += f" ({row['note']})"
        print(f"{text}, {row['verdict']}")
    for row in hierarchy_rows:
        extra = f", {row[5]} moved, {row[6]} with another cell" if row[5] != "" else ""
        print(f"{PREFIX} {row[0]}: old {row[1]}, new {row[2]}, {row[3]} added, {row[4]} removed{extra}")
    for kind, names in examples.items():
        if names:
            shown = ", ".join(names[:args.examples])
            more = f" and {len(names) - args.examples} more" if len(names) > args.examples else ""
            print(f"{PREFIX}   {kind}: {shown}{more}")
    if old_scan["duplicates"] or new_scan["duplicates"]:
        print(f"{PREFIX} note: instance names used twice, compared as unnamed: "
              f"{old_scan['duplicates']} old, {new_scan['duplicates']} new")
    print(f"{PREFIX} hierarchy of {args.top}: {'differs' if hierarchy_differs else 'same'}")

    changed = [row for row in rows if row["verdict"] == "differs"]
    total_time = time.time() - started
    print(f"{PREFIX} time: read {read_time:.1f} s, hierarchy and counts {scan_time:.1f} s, "
          f"XOR of {len(drawn)} layers {xor_time:.1f} s ({args.mode}, {args.threads} threads), "
          f"labels {label_time:.1f} s ({'flattened' if flattened else 'top cell only'}), total {total_time:.1f} s")

    # reStructuredText for the run record
    old_digest, new_digest = digest(args.old), digest(args.new)
    lines = [
        f"Written by ``make mask-compare`` (scripts/gds_compare.py) from ``{args.old}`` (old, sha256 "
        f"{old_digest}) and ``{args.new}`` (new, sha256 {new_digest}), top cell ``{args.top}``.",
        "",
    ]
    if changed:
        lines.append("Layers that differ: " + ", ".join(f"{row['name']} ({row['key'][0]}/{row['key'][1]})"
                                                       for row in changed) + ".")
    else:
        lines.append("No layer differs.")
    lines.append(f"The placements in ``{args.top}`` {'differ' if hierarchy_differs else 'are the same'}.")
    lines.append("")
    shown = [row for row in rows if row["old"] or row["new"]]
    header = ["layer", "name", "old shapes", "new shapes", "XOR um²", "labels changed", "verdict"]
    table = []
    for row in shown:
        label_text = str(row["label_changes"]) if row["old_labels"] or row["new_labels"] else ""
        verdict = row["verdict"] + (" (counts differ)" if row["note"] else "")
        table.append([f"{row['key'][0]}/{row['key'][1]}", row["name"], row["old"], row["new"],
                      f"{row['area']:.3f}", label_text, verdict])
    lines += rst_table(header, table)
    lines.append("")
    lines.append("Shapes are counted through the top cell, once per placement of their cell. Labels have "
                 "no area and are compared by string and place.")
    empty = [row for row in rows if not row["old"] and not row["new"]]
    if empty:
        lines.append("")
        lines.append(f"Layers of the kit that both files leave empty ({len(empty)}, all same): "
                     + ", ".join(f"{row['name']} ({row['key'][0]}/{row['key'][1]})" for row in empty) + ".")
    lines.append("")
    lines += rst_table(["placements in the top cell", "old", "new", "added", "removed", "moved", "other cell"],
                       [list(row) for row in hierarchy_rows])
    write_atomic(args.out, lines)

    if args.tsv:
        tsv = ["\t".join(["layer", "datatype", "name", "map", "old_shapes", "new_shapes", "old_labels",
                          "new_labels", "label_changes", "xor_um2", "verdict", "note"])]
        for row in rows:
            tsv.append("\t".join(str(value) for value in [
                row["key"][0], row["key"][1], row["name"], row["map"], row["old"], row["new"], row["old_labels"],
                row["new_labels"], row["label_changes"], f"{row['area']:.6f}", row["verdict"], row["note"]]))
        write_atomic(args.tsv, tsv)

    print(f"MASK_COMPARE DONE: {len(changed)} of {len(rows)} layers differ, hierarchy "
          f"{'differs' if hierarchy_differs else 'same'}; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
