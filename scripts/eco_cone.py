"""Fan-in cones of the registers that a functional change alters, and the patch held against them.

The registers come from the comparison of the base netlist with the patched RTL. The patch must
name exactly those registers, and each net that it cuts must lie in their cone in the base's final
netlist.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"ECO_CONE FAIL: cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for master, inst, body in CELL.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(inst)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = plain(inst)
    if not cells:
        sys.exit(f"ECO_CONE FAIL: no cells in {path}")
    return cells, drivers


def stops_at(master):
    return master.startswith("RM_") or "dfr" in master or "dll" in master or "lgcp" in master


def cone(cells, drivers, register):
    if register not in cells:
        sys.exit(f"ECO_CONE FAIL: no register {register}")
    master, pins = cells[register]
    seen_cells = set()
    seen_nets = set()
    pending = [pins["D"]]
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in seen_cells:
            continue
        driver_master, driver_pins = cells[driver]
        if stops_at(driver_master):
            continue
        seen_cells.add(driver)
        for pin, input_net in driver_pins.items():
            if pin not in OUTPUT_PINS:
                pending.append(input_net)
    return seen_cells, seen_nets


def tcl_list(text, name):
    match = re.search(r"set\s+" + name + r"\s+\{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"ECO_CONE FAIL: the patch sets no {name}")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    args = parser.parse_args()

    changed = []
    try:
        lines = open(args.changed).read().splitlines()
    except OSError as error:
        sys.exit(f"ECO_CONE FAIL: cannot read {args.changed}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 3:
            changed.append(fields[1])
        elif fields[0] != "suspect":
            sys.exit(f"ECO_CONE FAIL: unread line {line!r} in {args.changed}")
    if not changed:
        sys.exit("ECO_CONE FAIL: no changed register")
    changed = sorted(set(changed))

    patch = open(args.patch).read()
    named = sorted(tcl_list(patch, "eco_registers"))
    moves = tcl_list(patch, "eco_moves")
    cut_nets = moves[0::2]

    failed = False
    if named != changed:
        print(f"eco cone: the patch names {named}, the comparison found {changed}")
        failed = True

    base_cells, base_drivers = read_netlist(args.base)
    patched_cells, patched_drivers = read_netlist(args.patched)
    base_nets = set()
    for register in changed:
        cells, nets = cone(base_cells, base_drivers, register)
        new_cells, _ = cone(patched_cells, patched_drivers, register)
        base_nets |= nets
        print(f"eco cone: {register} has {len(cells)} cells in its base cone, {len(new_cells)} after the patched synthesis")
    for net in cut_nets:
        if net not in base_nets:
            print(f"eco cone: the patch cuts {net}, which is outside the changed registers' cones")
            failed = True
    print(f"eco cone: {len(changed)} registers change, the patch cuts {len(cut_nets)} nets inside their cones")
    print("ECO_CONE FAIL" if failed else "ECO_CONE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
