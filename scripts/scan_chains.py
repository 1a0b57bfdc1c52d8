#!/usr/bin/env python3
"""Traces the scan chains of a netlist and checks a shift simulation against them."""

import argparse
import json
import os
import re
import sys

CHAINS = 8
PATTERN_CYCLES = 96
# Cells that repair may put into a chain: master pattern, whether it inverts
CHAIN_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate|dlyb)"), False),
    (re.compile(r"^sg13g2_inv_"), True),
]
CHAIN_CELL_INPUT = "A"
CHAIN_CELL_OUTPUTS = ("X", "Y")
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
FLOP_OUTPUTS = {"Q": False, "Q_N": True}


class ScanError(Exception):
    pass


def tokens(text):
    """Verilog netlist tokens: escaped and plain names, numbers and punctuation."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances of a flat netlist's one module: {name: (master, {pin: [bit, ...]})}, its ports and assigns."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ScanError(f"{path}: ends inside a statement")
        position += 1
        return stream[position - 1]

    def give_back():
        nonlocal position
        position -= 1

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ScanError(f"{path}: unexpected '{separator}' in a concatenation")
        if token == ")":
            give_back()
            return []
        if stream[position:position + 1] == ["["]:
            take()
            index = take()
            if take() != "]":
                raise ScanError(f"{path}: part select on {token} is not parsed")
            return [f"{token}[{index}]"]
        return [token]

    def skip_statement():
        while take() != ";":
            pass

    if take() != "module":
        raise ScanError(f"{path}: does not start with a module")
    take()
    skip_statement()

    instances = {}
    ports = {}
    assigns = []
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout"):
            width = 1
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = abs(high - low) + 1
            names = []
            while True:
                names.append(take())
                separator = take()
                if separator == ";":
                    break
            for name in names:
                ports[name] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            skip_statement()
            continue
        if keyword == "assign":
            target = expression()
            if take() != "=":
                raise ScanError(f"{path}: assign without '='")
            source = expression()
            if take() != ";" or len(target) != len(source):
                raise ScanError(f"{path}: assign to {target[:1]} is not parsed")
            assigns.extend(zip(target, source))
            continue
        master = keyword
        name = take()
        if take() != "(":
            raise ScanError(f"{path}: instance {name} of {master} is not parsed")
        pins = {}
        token = take()
        while token != ")":
            if token == ",":
                token = take()
                continue
            if token != ".":
                raise ScanError(f"{path}: instance {name} uses ordered connections")
            pin = take()
            if take() != "(":
                raise ScanError(f"{path}: pin {pin} of {name} is not parsed")
            pins[pin] = expression()
            if take() != ")":
                raise ScanError(f"{path}: pin {pin} of {name} is not parsed")
            token = take()
        if take() != ";":
            raise ScanError(f"{path}: instance {name} does not end with ';'")
        instances[name] = (master, pins)
    if position != len(stream):
        raise ScanError(f"{path}: holds more than one module")
    if not instances:
        raise ScanError(f"{path}: no instances")
    return instances, ports, assigns


def chain_cell(master):
    for pattern, inverts in CHAIN_CELLS:
        if pattern.match(master):
            return inverts
    return None


def trace(path):
    """Each chain as {'flops': [...], 'inverted': bool}, from scan_in[i] to scan_out[i]."""
    instances, ports, assigns = read_netlist(path)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            raise ScanError(f"{path}: no port {name}")

    # Loads of each net, with assigns as single-bit wires
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads.setdefault(bits[0], []).append((name, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    scan_flops = {name for name, (master, pins) in instances.items()
                  if SCAN_DATA_PIN in pins and SCAN_ENABLE_PIN in pins and "CLK" in pins and not name.startswith("spare_")}
    if len(scan_flops) < CHAINS:
        raise ScanError(f"{path}: only {len(scan_flops)} scan flops")

    def next_hops(net, inverted):
        """Scan data pins and scan outputs reached from net through chain cells."""
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("out", int(match.group(1)), inverted))
            for alias in aliases.get(net, []):
                pending.append((alias, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == SCAN_DATA_PIN and name in scan_flops:
                    found.append(("flop", name, inverted))
                    continue
                inverts = chain_cell(master)
                if inverts is None or pin != CHAIN_CELL_INPUT:
                    continue
                for output in CHAIN_CELL_OUTPUTS:
                    if output in pins and len(pins[output]) == 1:
                        pending.append((pins[output][0], inverted != inverts))
        return found

    chains = []
    used = {}
    for index in range(CHAINS):
        flops = []
        hops = next_hops(f"scan_in[{index}]", False)
        while True:
            if len(hops) != 1:
                last = flops[-1] if flops else f"scan_in[{index}]"
                reached = ", ".join(str(hop[1]) for hop in hops[:4]) or "nothing"
                raise ScanError(f"chain {index}: {last} reaches {reached} after {len(flops)} flops")
            kind, target, inverted = hops[0]
            if kind == "out":
                if target != index:
                    raise ScanError(f"chain {index}: ends at scan_out[{target}] after {len(flops)} flops")
                break
            if target in used:
                raise ScanError(f"chain {index}: {target} is already in chain {used[target]}")
            used[target] = index
            flops.append(target)
            master, pins = instances[target]
            hops = []
            for output, inverts in FLOP_OUTPUTS.items():
                if output in pins and len(pins[output]) == 1:
                    hops.extend(next_hops(pins[output][0], inverted != inverts))
        chains.append({"flops": flops, "inverted": inverted})

    left_out = sorted(scan_flops - set(used))
    if left_out:
        raise ScanError(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    return chains


def prbs(seed, count):
    """Bits of the 16-bit maximal LFSR x^16 + x^14 + x^13 + x^11 + 1."""
    state = seed & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def stimulus(cycles):
    return [prbs(0xACE1 + 0x1111 * chain, cycles) for chain in range(CHAINS)]


def prepare(arguments):
    chains = trace(arguments.netlist)
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = max(lengths) + PATTERN_CYCLES
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "cycles": cycles, "chains": chains}, handle, indent=1)

    bits = stimulus(cycles)
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(arguments.out, "cycles.txt"), "w") as handle:
        handle.write(f"{cycles}\n")
    print(f"scan: traced {CHAINS} chains of {' '.join(map(str, lengths))} flops in {arguments.netlist}")


def read_response(path, cycles):
    """Sampled scan_out per cycle, one string of CHAINS characters, chain 0 last."""
    if not os.path.exists(path):
        raise ScanError(f"{path}: the simulation wrote no response")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) ([01xXzZ]{%d})" % CHAINS, line.strip())
            if not match:
                raise ScanError(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows[int(match.group(1))] = match.group(2).lower()
    missing = [cycle for cycle in range(cycles) if cycle not in rows]
    if missing:
        raise ScanError(f"{path}: {len(missing)} of {cycles} cycles missing, from cycle {missing[0]}")
    return [rows[cycle] for cycle in range(cycles)]


def check(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        traced = json.load(handle)
    cycles = traced["cycles"]
    chains = traced["chains"]
    response = read_response(os.path.join(arguments.out, "response.txt"), cycles)
    bits = stimulus(cycles)
    faults = []

    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        inverted = int(chain["inverted"])
        column = CHAINS - 1 - index
        seen = [row[column] for row in response]
        expected = [str(bit ^ inverted) for bit in bits[index]]
        window = range(length, cycles)
        unknown = sum(1 for cycle in window if seen[cycle] not in "01")
        wrong = sum(1 for cycle in window if seen[cycle] != expected[cycle - length])

        # The delay that the simulation shows, whatever the trace says
        delay = None
        for shift in range(cycles - PATTERN_CYCLES // 2):
            span = range(shift, cycles)
            if all(seen[cycle] == expected[cycle - shift] for cycle in span):
                delay = shift
                break
        shown = "none" if delay is None else str(delay)
        print(f"SCAN_CHAIN {index} traced {length} delay {shown} checked {len(window)} "
              f"wrong {wrong} unknown {unknown}")
        if unknown or wrong or delay != length:
            faults.append(f"chain {index} does not give the pattern back after its {length} flops")

    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {' '.join(map(str, lengths))} differ by more than one flop")
    if min(lengths) + PATTERN_CYCLES > cycles:
        faults.append("the run is shorter than the longest chain and the pattern")

    for fault in faults:
        print(f"scan: {fault}")
    print(f"SCAN_SIM {'FAIL' if faults else 'PASS'} chains {len(chains)} flops {sum(lengths)}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            if not arguments.netlist or not os.path.isfile(arguments.netlist):
                raise ScanError(f"netlist {arguments.netlist} does not exist")
            prepare(arguments)
            return 0
        return check(arguments)
    except (ScanError, OSError, ValueError, KeyError) as error:
        print(f"scan: {error}")
        print("SCAN_SIM FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
