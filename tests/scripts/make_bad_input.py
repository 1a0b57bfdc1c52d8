#!/usr/bin/env python3
"""Writes a damaged copy of a netlist or of the RTL for the check scripts' own tests."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of the instance statement called name."""
    for pattern in (re.escape("\\" + name) + r"\s+\(", r"(?<![\w\\])" + re.escape(name) + r"\s+\("):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(";", match.start())
    raise SystemExit(f"instance {name} not found")


def reconnect(text, name, pin, net):
    if net.startswith("\\"):
        net += " "
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\([^)]*\)" % pin, lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has {count} {pin} pins")
    return text[:start] + statement + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\(([^)]*)\)" % pin, text[start:end])
    if not match:
        raise SystemExit(f"{name} has no {pin} pin")
    return match.group(1).strip()


def damage_netlist(kind, source, target):
    with open(source) as handle:
        text = handle.read()

    if kind == "unreset":
        # The register that drives m_axis_tvalid keeps its value through reset
        instances, _, _ = scan_chains.read_netlist(source)
        drivers = {}
        for name, (master, pins) in instances.items():
            for pin in ("Q", "X", "Y"):
                if len(pins.get(pin, [])) == 1:
                    drivers[pins[pin][0]] = name
        net = "m_axis_tvalid"
        owner = drivers.get(net)
        while owner and "RESET_B" not in instances[owner][1]:
            master, pins = instances[owner]
            if scan_chains.chain_cell(master) is None:
                raise SystemExit(f"m_axis_tvalid comes from {owner} ({master}), not from a register")
            owner = drivers.get(pins["A"][0])
        if not owner:
            raise SystemExit("no register drives m_axis_tvalid")
        text = reconnect(text, owner, "RESET_B", "1'b1")
        print(f"{owner}: RESET_B tied high")
    else:
        chains = scan_chains.trace(source)
        if kind == "cut":
            # One link opened in the middle of chain 3
            flop = chains[3]["flops"][500]
            text = text.replace(";", ";\n wire scan_link_open;", 1)
            text = reconnect(text, flop, "SCD", "scan_link_open")
            print(f"{flop}: scan input opened")
        elif kind == "swap":
            # Scan inputs exchanged between a flop of chain 1 and one of chain 6
            first = chains[1]["flops"][300]
            second = chains[6]["flops"][700]
            first_net = pin_net(text, first, "SCD")
            second_net = pin_net(text, second, "SCD")
            text = reconnect(text, first, "SCD", second_net)
            text = reconnect(text, second, "SCD", first_net)
            print(f"{first} and {second}: scan inputs swapped")
        elif kind == "enable":
            # One flop of chain 4 no longer sees scan_en, so it captures its functional input
            flop = chains[4]["flops"][600]
            text = reconnect(text, flop, "SCE", "1'b0")
            print(f"{flop}: scan enable tied low")
        else:
            raise SystemExit(f"unknown kind {kind}")

    with open(target, "w") as handle:
        handle.write(text)


def damage_rtl(files, target_dir):
    """Copies the RTL with the reset of m_axis_tvalid removed, and lists the copies."""
    os.makedirs(target_dir, exist_ok=True)
    copies = []
    changed = 0
    for path in files:
        copy = os.path.join(target_dir, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.basename(path) != "ocu_axis_out.sv":
            continue
        with open(copy) as handle:
            text = handle.read()
        text, changed = re.subn(r"(if \(!rst_n\) begin\s*)m_axis_tvalid <= 1'b0;\s*", r"\1", text)
        with open(copy, "w") as handle:
            handle.write(text)
    if changed != 1:
        raise SystemExit("the reset of m_axis_tvalid was not found in ocu_axis_out.sv")
    with open(os.path.join(target_dir, "files.txt"), "w") as handle:
        handle.write(" ".join(copies) + "\n")
    print(f"{target_dir}: m_axis_tvalid has no reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cut", "swap", "enable", "unreset", "unreset-rtl"])
    parser.add_argument("source", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.kind == "unreset-rtl":
        damage_rtl(arguments.source, arguments.out)
    else:
        damage_netlist(arguments.kind, arguments.source[0], arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
