"""Finish the hand-off views that the layout session wrote: fill rules, abstract, Liberty and SDC."""

import argparse
import json
import re
import sys

HEADER = "Written by make views from the routed database; make views-commit copies it to views/"


def fail(message):
    sys.exit(f"views: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Fill rules
def fill_rules(args):
    with open(args.rules) as handle:
        rules = json.load(handle)
    for layer in args.drop:
        if layer not in rules["layers"]:
            fail(f"the fill rules have no layer {layer}")
        del rules["layers"][layer]
    sizes = [float(size) for size in args.sizes.split(",")] if args.sizes else []
    if args.dense and (not sizes or args.spacing is None):
        fail("denser fill needs --sizes and --spacing")
    for layer in args.dense:
        if layer not in rules["layers"]:
            fail(f"the fill rules have no layer {layer}")
        shapes = rules["layers"][layer]["non-opc"]
        shapes["width"] = sizes
        shapes["height"] = sizes
        shapes["space_to_fill"] = args.spacing
        shapes["space_to_non_fill"] = args.spacing
    with open(args.out, "w") as handle:
        json.dump(rules, handle, indent=2, sort_keys=True)
        handle.write("\n")


# Antenna areas of the cell pins, by master and pin
# A pin may give its gate area once for each layer it is reached on. The figures are the same
# area seen from different layers, so the largest is taken rather than their sum.
def cell_antennas(paths):
    areas = {}
    for path in paths:
        master = pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                key = (master, pin, words[0])
                areas[key] = max(areas.get(key, 0.0), float(words[1]))
    return areas


def port_antennas(table_path, areas):
    ports = {}
    unknown = set()
    for line in read_lines(table_path):
        port, direction, _inst, master, pin, _pin_direction = line.split("\t")
        entry = ports.setdefault(port, {"direction": direction, "gate": 0.0, "diff": 0.0})
        gate = areas.get((master, pin, "ANTENNAGATEAREA"))
        diff = areas.get((master, pin, "ANTENNADIFFAREA"))
        if gate is None and diff is None:
            unknown.add(f"{master}/{pin}")
        entry["gate"] += gate or 0.0
        entry["diff"] += diff or 0.0
    if unknown:
        fail(f"no antenna area for the cell pins {sorted(unknown)[:5]}")
    return ports


# Abstract
# The writer's own gate and diffusion lines are replaced by sums over the cell pins of each port
# net. Its partial metal and cut areas of the wires inside the block stay as written, and so do
# its largest cumulative ratios, which follow the gate area and go after it.
WRITER_AREAS = re.compile(r"^\s*ANTENNA(MODEL|GATEAREA|DIFFAREA)\b")
WRITER_RATIOS = re.compile(r"^\s*ANTENNAMAX(AREA|SIDEAREA|CUT)CAR\b")


def antenna_lines(entry, ratios):
    lines = []
    if entry["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {entry['diff']:.4f} ;")
    if entry["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {entry['gate']:.4f} ;")
        lines.extend(ratios)
    return lines


def abstract(args):
    ports = port_antennas(args.port_pins, cell_antennas(args.cell_lef))
    out = [f"# {HEADER}",
           "# Each signal pin gives ANTENNAGATEAREA, the gate area of the cell pins on its net inside",
           "# the block, and ANTENNADIFFAREA, the diffusion area of the drivers and diodes on it, in um2."]
    seen = set()
    pin = None
    ratios = []
    for line in read_lines(args.abstract):
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
            ratios = []
        elif pin in ports and pin not in seen:
            if WRITER_AREAS.match(line):
                continue
            if WRITER_RATIOS.match(line):
                ratios.append("    " + line.strip())
                continue
            # The areas go in ahead of the pin's shapes, where LEF wants its properties.
            if words[:1] == ["PORT"]:
                out.extend(antenna_lines(ports[pin], ratios))
                seen.add(pin)
        out.append(line)
    missing = sorted(set(ports) - seen)
    if missing:
        fail(f"{len(missing)} port nets have no pin in the abstract, such as {missing[:5]}")
    write_lines(args.out, out)
    if args.report:
        with open(args.report, "w") as handle:
            for port in sorted(ports):
                entry = ports[port]
                handle.write(f"{port}\t{entry['direction']}\t{entry['gate']:.4f}\t{entry['diff']:.4f}\n")


# Liberty and SDC
# The writer's stamp and its own remarks go, and our header comes first.
def stamped(args):
    lines = read_lines(args.source)
    if args.kind == "lib":
        body = [line for line in lines if not re.match(r"^\s*/\*.*\*/\s*$", line)]
        if not body or not body[0].startswith("library"):
            fail(f"{args.source} does not start with a library group")
        header = [f"/* {HEADER} */"]
        if args.note:
            header.append(f"/* {args.note} */")
        header.append("/* Each output's clock arc comes twice, and the one with an sdf_cond holds the early delays. */")
    else:
        body = [line for line in lines if not re.match(r"^# (generated-by|libraries):", line)]
        header = [f"# {HEADER}"]
        if args.note:
            header.append(f"# {args.note}")
    write_lines(args.out, header + body)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fill = commands.add_parser("fill")
    fill.add_argument("--rules", required=True)
    fill.add_argument("--drop", action="append", default=[])
    fill.add_argument("--dense", action="append", default=[])
    fill.add_argument("--sizes")
    fill.add_argument("--spacing", type=float)
    fill.add_argument("--out", required=True)
    fill.set_defaults(run=fill_rules)

    lef = commands.add_parser("lef")
    lef.add_argument("--abstract", required=True)
    lef.add_argument("--port-pins", required=True)
    lef.add_argument("--cell-lef", action="append", required=True)
    lef.add_argument("--report")
    lef.add_argument("--out", required=True)
    lef.set_defaults(run=abstract)

    for kind in ("lib", "sdc"):
        command = commands.add_parser(kind)
        command.add_argument("--source", required=True)
        command.add_argument("--note")
        command.add_argument("--out", required=True)
        command.set_defaults(run=stamped, kind=kind)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
