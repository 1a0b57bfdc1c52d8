"""Damaged copies of the hand-off views, each of which the read-back must refuse."""

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# The first setup figure of one input, the one read at zero transition, is made 0.5 ns longer.
def lib_figure(source, out, pin):
    text = read(source)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in {source}")
    setup = text.find("timing_type : setup_rising", start)
    values = text.find('values("', setup)
    end = text.find("pin(", start + 1)
    if setup < 0 or values < 0 or (end >= 0 and values > end):
        sys.exit(f"no setup table for {pin} in {source}")
    first = re.compile(r'values\("(-?[0-9.]+)').match(text, values)
    changed = float(first.group(1)) + 0.5
    write(out, text[:first.start(1)] + f"{changed:.5f}" + text[first.end(1):])


# A load on a port that the block does not have
def sdc_port(source, out, port):
    write(out, read(source) + f"set_load -pin_load 0.0100 [get_ports {{{port}}}]\n")


# The parasitics of the first net with a load are left out.
def spef_cut(source, out):
    text = read(source)
    start = text.find("*D_NET ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit(f"no net in {source}")
    write(out, text[:start] + text[end + len("*END"):])


# One input loses its gate area.
def lef_antenna(source, out, pin):
    lines = read(source).splitlines(keepends=True)
    inside = False
    kept = []
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        if inside and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNAMODEL"]):
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        sys.exit(f"no gate area on {pin} in {source}")
    write(out, "".join(kept))


# One instance loses its supply connection.
def supply_open(source, out):
    text = read(source)
    at = text.find(".VDD(VDD)")
    if at < 0:
        sys.exit(f"no supply connection in {source}")
    end = text.find(")", at) + 1
    if text[end] == ",":
        end += 1
    write(out, text[:at] + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lib-figure", "sdc-port", "spef-cut", "lef-antenna", "supply-open"])
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    if args.kind == "lib-figure":
        lib_figure(args.source, args.out, args.name)
    elif args.kind == "sdc-port":
        sdc_port(args.source, args.out, args.name)
    elif args.kind == "spef-cut":
        spef_cut(args.source, args.out)
    elif args.kind == "supply-open":
        supply_open(args.source, args.out)
    else:
        lef_antenna(args.source, args.out, args.name)


if __name__ == "__main__":
    main()
