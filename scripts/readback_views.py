"""Read every hand-off view back in the open tools, and hold the timing models to the block in their mode."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "readback_views.tcl")

# A model figure may differ from the block's own by this much, in ns, or by this share of the
# figure, whichever is larger. The model interpolates its tables at the ports' zero transition
# and 10 fF load, where the flat timing reads the cells' own tables.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOPMETAL2 = 134
LABEL_DATATYPE = 25
FILL_DATATYPE = 22

failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}")


def stop(message):
    print(f"readback: FAIL {message}")
    print("VIEWS_READBACK FAIL")
    sys.exit(1)


def pairs(values, what):
    found = {}
    for value in values:
        name, sep, path = value.partition("=")
        if not sep:
            stop(f"{what} '{value}' is not NAME=PATH")
        found.setdefault(name, []).append(path)
    return found


# One tool session. Any warning or error in its log fails it, as do a time-out and a missing
# last line.
WARNING = re.compile(r"^(Warning|Error|ERROR)\b|^\[(WARNING|ERROR)\b")
SESSION_TIMEOUT = 1200


def run_logged(command, log, env=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        return status, handle.read()


def session(tool, step, out_dir, name, env, result=None):
    log = os.path.join(out_dir, f"{name}.log")
    full_env = dict(os.environ, READBACK_STEP=step, READBACK_OUT=result or "", **env)
    status, text = run_logged([tool, "-no_init", "-exit", SCRIPT], log, full_env)
    for line in text.splitlines():
        if line.startswith("readback: ") and not line.endswith(" done"):
            print(f"{name}: {line[10:]}")
    if status != 0 or f"readback: {step} done" not in text:
        fail(f"{name} stopped (exit {status}, {log})")
        return False
    warnings = [line for line in text.splitlines() if WARNING.match(line)]
    if warnings:
        fail(f"{name}: {len(warnings)} warnings, the first: {warnings[0]}")
        return False
    print(f"{name}: read cleanly")
    return True


# Interfaces of the kit's cells with their supply pins, from their LEF
def cell_interfaces(lef_paths):
    cells = {}
    supplies = {}
    master = pin = None
    for lef in lef_paths:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    cells[master] = {}
                    supplies[master] = set()
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                    name, _, bit = pin.partition("[")
                    cells[master].setdefault(name, []).append(int(bit.rstrip("]")) if bit else None)
                elif words[:2] in (["USE", "POWER"], ["USE", "GROUND"]) and pin:
                    supplies[master].add(pin)
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = pin = None
    return cells, supplies


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_cell_stubs(cells, path):
    with open(path, "w") as handle:
        for master, pins in sorted(cells.items()):
            names = [verilog_name(name) for name in pins]
            handle.write(f"(* blackbox *)\nmodule {master} ({', '.join(names)});\n")
            for name, bits in zip(names, pins.values()):
                width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
                handle.write(f"  inout {width}{name};\n")
            handle.write("endmodule\n")


# Yosys links the netlist to the cells' interfaces, which fails on any pin that a cell lacks.
# Every instance must also tie each of its supply pins to VDD or VSS.
def read_supply_netlist(args, out_dir):
    cells, supplies = cell_interfaces(args.cell_lef)
    stubs = os.path.join(out_dir, "cells_with_supplies.v")
    write_cell_stubs(cells, stubs)
    log = os.path.join(out_dir, "netlist_supplies.log")
    script = f"read_verilog -lib {stubs}; read_verilog {args.lvs_netlist}; hierarchy -check -top ocu; stat -top ocu"
    status, text = run_logged([args.yosys, "-p", script], log)
    lines = [line for line in text.splitlines() if WARNING.match(line)]
    if status != 0 or lines:
        fail(f"netlist with supplies: exit {status}, {lines[0] if lines else 'see ' + log}")
        return
    ports = netlist_ports(args.lvs_netlist)
    supply_ports = sorted(name for name, direction in ports.items() if direction == "inout")
    if supply_ports != ["VDD", "VSS"]:
        fail(f"the netlist with supplies has the supply ports {supply_ports}, not VDD and VSS")
        return
    with open(args.lvs_netlist) as handle:
        statements = handle.read().split(";")
    instances = 0
    open_pins = []
    connection = re.compile(r"\.(\\\S+ |\w+)\s*\(\s*(\w+)\s*\)")
    for statement in statements:
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] not in supplies:
            continue
        instances += 1
        tied = {pin.strip().lstrip("\\"): net for pin, net in connection.findall(words[2])}
        for pin in supplies[words[0]]:
            if tied.get(pin) not in ("VDD", "VSS"):
                open_pins.append(f"{words[1]}/{pin}")
    if instances == 0 or open_pins:
        fail(f"{len(open_pins)} supply pins not on VDD or VSS in {instances} instances, such as {open_pins[:3]}")
        return
    print(f"netlist with supplies: {instances} instances linked, every supply pin on VDD or VSS")


def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, _, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif line.startswith("endmodule") or re.match(r"^\s*(wire|sg13g2_|RM_)", line):
                break
    if not ports:
        stop(f"no ports in {path}")
    return ports


def write_wrapper(netlist, path):
    declaration = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);")
    names = []
    lines = []
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, width, name = match.groups()
                names.append(name.strip())
                lines.append(f"  {direction} {width + ' ' if width else ''}{name.strip()};")
            elif re.match(r"^\s*(wire|sg13g2_|RM_)", line):
                break
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    with open(path, "w") as handle:
        handle.write(f"module ocu_model_top ({', '.join(names)});\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"  ocu u_block (\n{connections});\nendmodule\n")


# Abstract, GDS and the netlist's ports
def check_layout(args, ports, lef_table):
    size = None
    pins = {}
    blocked = []
    with open(lef_table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                pins[fields[1]] = (fields[2], fields[3], fields[4].split(","))
            elif fields[0] == "blocked":
                blocked = [layer for layer in fields[1].split(",") if layer]
    signal_pins = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
    if sorted(blocked) != sorted(BLOCKED_LAYERS):
        fail(f"the abstract blocks {blocked} over the die, not {BLOCKED_LAYERS}")
    on_topmetal2 = [name for name, value in pins.items() if "TopMetal2" in value[2]]
    if on_topmetal2:
        fail(f"{len(on_topmetal2)} pins on TopMetal2, such as {on_topmetal2[:3]}")
    extra = sorted(set(signal_pins) - set(ports))
    missing = sorted(set(ports) - set(signal_pins))
    if extra or missing:
        fail(f"abstract and netlist differ: {len(missing)} ports without a pin {missing[:3]}, "
             f"{len(extra)} pins without a port {extra[:3]}")
    turned = sorted(name for name in signal_pins if name in ports and signal_pins[name][0] != ports[name])
    if turned:
        fail(f"{len(turned)} pins of another direction than the netlist's, such as {turned[:3]}")
    print(f"abstract: {len(signal_pins)} signal pins, {len(pins) - len(signal_pins)} supply pins, "
          f"blocked on {','.join(blocked)}")

    # Antenna areas, from the text, since the reader keeps them out of reach of Tcl
    areas = {}
    pin = None
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and pin:
                areas.setdefault(pin, {})[words[0]] = float(words[1])
    bare = []
    for name, (direction, _, _) in signal_pins.items():
        key = "ANTENNAGATEAREA" if direction == "input" else "ANTENNADIFFAREA"
        if areas.get(name, {}).get(key, 0.0) <= 0.0:
            bare.append(name)
    if bare:
        fail(f"{len(bare)} pins without their antenna area, such as {sorted(bare)[:3]}")
    else:
        print(f"abstract: antenna areas on all {len(signal_pins)} signal pins")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell("ocu")
    if top is None or len(layout.top_cells()) != 1:
        fail(f"{args.gds} has no single top cell ocu")
        return
    box = top.bbox()
    gds_size = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    if size is None or box.left != 0 or box.bottom != 0 or gds_size != (round(size[0], 3), round(size[1], 3)):
        fail(f"the GDS spans {box} at {layout.dbu} um, the abstract {size}")
    labels = set()
    fill = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec(index))
        if info.layer == TOPMETAL2 and (not shapes.is_empty() or not top.shapes(index).is_empty()):
            fail(f"the GDS has shapes on TopMetal2 ({info})")
        if info.datatype == FILL_DATATYPE:
            fill += top.shapes(index).size()
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    unlabelled = sorted(set(pins) - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} pins of the abstract have no label in the GDS, such as {unlabelled[:3]}")
    if fill == 0:
        fail("the GDS has no fill")
    print(f"gds: {gds_size[0]} x {gds_size[1]} um, {len(labels)} labels, {fill} fill shapes")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            port, kind, value = line.rstrip("\n").split("\t")
            figures[(port, kind)] = None if value in ("untimed", "case analysis") else float(value)
    return figures


KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min", "constant"]


def compare(mode, corner, block, model):
    rows = []
    where = f"{mode} {corner}"
    for kind in KINDS:
        keys = sorted(key for key in set(block) | set(model) if key[1] == kind)
        timed = 0
        worst = (0.0, None)
        lowest = highest = None
        for key in keys:
            ours, theirs = block.get(key), model.get(key)
            if key not in block or key not in model:
                fail(f"{where} {kind} of {key[0]}: only one side has the port")
                continue
            if (ours is None) != (theirs is None):
                fail(f"{where} {kind} of {key[0]}: block {ours}, model {theirs}")
                continue
            if kind == "constant":
                timed += 1
            if ours is None:
                continue
            timed += 1
            lowest = ours if lowest is None else min(lowest, ours)
            highest = ours if highest is None else max(highest, ours)
            difference = theirs - ours
            if abs(difference) > abs(worst[0]):
                worst = (difference, key[0])
            if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(ours)):
                fail(f"{where} {kind} of {key[0]}: model {theirs:.4f} ns, block {ours:.4f} ns")
        rows.append((mode, corner, kind, timed, lowest, highest, worst[0], worst[1]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lvs-netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH")
    parser.add_argument("--model", action="append", required=True, help="MODE:CORNER=PATH")
    parser.add_argument("--kit", action="append", required=True, help="CORNER=PATH, once for each library")
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sdcs = pairs(args.sdc, "--sdc")
    models = pairs(args.model, "--model")
    kits = pairs(args.kit, "--kit")
    for path in args.cell_lef + [args.tech_lef, args.lef, args.gds, args.netlist, args.lvs_netlist, args.spef] + \
            [path for paths in list(sdcs.values()) + list(models.values()) + list(kits.values()) for path in paths]:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    model_keys = {}
    for name, (path,) in models.items():
        mode, sep, corner = name.partition(":")
        if not sep:
            stop(f"--model '{name}' is not MODE:CORNER")
        if mode not in sdcs:
            stop(f"no --sdc for the mode {mode}, under which the model {path} is compared")
        if corner not in kits:
            stop(f"no kit libraries for the corner {corner}")
        model_keys[(mode, corner)] = path
    first_corner = next(iter(model_keys))[1]

    # Abstract and GDS
    ports = netlist_ports(args.netlist)
    lef_table = os.path.join(args.out, "lef.tsv")
    if session(args.openroad, "lef", args.out, "lef", {"READBACK_TECH_LEF": args.tech_lef,
                                                       "READBACK_LEF": args.lef}, lef_table):
        check_layout(args, ports, lef_table)

    # Netlists and hand-off constraints, on the first corner's libraries
    libs = " ".join(kits[first_corner])
    read_supply_netlist(args, args.out)
    for mode, (sdc,) in sdcs.items():
        session(args.sta, "sdc", args.out, f"sdc_{mode}", {"READBACK_LIBS": libs, "READBACK_NETLIST": args.netlist,
                                                           "READBACK_SDC": sdc})

    # Each model against the block in its mode and at its corner
    wrapper = os.path.join(args.out, "ocu_model_top.v")
    write_wrapper(args.netlist, wrapper)
    rows = []
    for (mode, corner), model in model_keys.items():
        name = f"{mode}_{corner}"
        block_table = os.path.join(args.out, f"block_{name}.tsv")
        model_table = os.path.join(args.out, f"model_{name}.tsv")
        block_ok = session(args.sta, "flat", args.out, f"block_{name}",
                           {"READBACK_LIBS": " ".join(kits[corner]), "READBACK_NETLIST": args.netlist,
                            "READBACK_SPEF": args.spef, "READBACK_SDC": sdcs[mode][0]}, block_table)
        model_ok = session(args.sta, "model", args.out, f"model_{name}",
                           {"READBACK_LIBS": model, "READBACK_NETLIST": wrapper,
                            "READBACK_SDC": sdcs[mode][0]}, model_table)
        if block_ok and model_ok:
            rows.extend(compare(mode, corner, read_figures(block_table), read_figures(model_table)))

    tolerance = f"{TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_SHARE * 100:.0f}%"
    print(f"\nmodel against block, ports at zero delay and transition (tolerance {tolerance})")
    print(f"{'mode':<7}{'corner':<18}{'figure':<22}{'ports':>6}{'block from':>12}{'to':>9}{'worst diff':>12}  port")
    for mode, corner, kind, timed, lowest, highest, worst, port in rows:
        if kind == "constant":
            print(f"{mode:<7}{corner:<18}{'held by case analysis':<22}{timed:>6}")
            continue
        low = f"{lowest:.3f}" if lowest is not None else "-"
        high = f"{highest:.3f}" if highest is not None else "-"
        print(f"{mode:<7}{corner:<18}{kind:<22}{timed:>6}{low:>12}{high:>9}{worst * 1000:>10.1f}ps  {port or '-'}")

    if failures:
        print(f"VIEWS_READBACK FAIL ({len(failures)} faults)")
        sys.exit(1)
    print("VIEWS_READBACK PASS")


if __name__ == "__main__":
    main()
