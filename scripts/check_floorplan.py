#!/usr/bin/env python3
"""Holds the placed OCU layout to its floorplan and scan targets."""

import argparse
import os
import re
import sys

ASPECT_TOLERANCE = 0.005
DIE_TOLERANCE = 0.001
UTILIZATION_TOLERANCE = 2.0
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# DEF names of the two orientations that keep a macro's Metal4 supply pins upright
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^raw_in", "west"),
    (r"^raw_out", "east"),
    (r"^m_axis_", "east"),
    (r"^clk$", "north"),
    (r"^rst_n$", "north"),
    (r"^scan_", "north"),
]
# Buffers and delay cells that repair may put into a chain: master pattern, input, output
CHAIN_BUFFERS = (r"^buf_|^dlygate", "A", "X")


class CheckError(Exception):
    pass


def read_settings(path):
    """Top-level 'set NAME VALUE' lines of a Tcl settings file, braces joined over lines."""
    settings = {}
    pending = None
    with open(path) as handle:
        for line in handle:
            if pending is not None:
                pending[1] += " " + line.strip()
                if pending[1].count("{") <= pending[1].count("}"):
                    settings[pending[0]] = pending[1].strip()[1:-1].split()
                    pending = None
                continue
            match = re.match(r"^set (\w+) (.*)$", line.strip())
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.count("{") > value.count("}"):
                pending = [name, value]
            elif value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"settings: {name} is missing")
    try:
        return float(settings[name])
    except (TypeError, ValueError):
        raise CheckError(f"settings: {name} is not a number ({settings[name]})")


def kit_lefs(settings):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for master in settings.get("macro_masters", []):
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    return lefs


def read_lef_sizes(paths):
    """Size and class of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"lef: {path} not found")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and line.startswith("SITE "):
                    master = "SITE " + words[1]
                    sizes[master] = {"class": "SITE", "size": None}
                elif len(words) >= 2 and line.startswith("MACRO "):
                    master = words[1]
                    sizes[master] = {"class": "CORE", "size": None}
                elif master and len(words) >= 2 and words[0] == "CLASS" and master in sizes:
                    if sizes[master]["size"] is None:
                        sizes[master]["class"] = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master]["size"] = (float(words[1]), float(words[3]))
                elif len(words) == 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"def: {path} not found")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"def: {path} has no units or die area")
    scale = float(units.group(1))
    layout = {
        "die": [int(v) / scale for v in die.groups()],
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
    }
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["location"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            component["orient"] = placed.group(4)
        layout["components"][words[1]] = component
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        layout["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        head = statement.split("+")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        layout["nets"][words[1]] = {"connections": connections, "layers": layers}
    return layout


def core_box(layout, settings, sizes):
    """The die less the fixed core margins."""
    x0, y0, x1, y1 = layout["die"]
    margin_x = number(settings, "core_margin_x")
    margin_y = number(settings, "core_margin_y")
    return x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(layout, settings, sizes, faults, figures):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    figures["die_um"] = f"{x1 - x0:.2f} x {y1 - y0:.2f}"
    figures["die_aspect"] = f"{aspect:.4f}"
    target = number(settings, "die_aspect")
    if abs(aspect - target) > ASPECT_TOLERANCE:
        faults.append(f"outline: die aspect {aspect:.4f}, target {target}")
    width = number(settings, "die_width")
    height = number(settings, "die_height")
    if (x0, y0) != (0, 0) or abs(x1 - width) > DIE_TOLERANCE or abs(y1 - height) > DIE_TOLERANCE:
        faults.append(f"outline: die ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f}), fixed at {width:.2f} x {height:.2f} um")


def check_utilization(layout, settings, sizes, faults, figures):
    cx0, cy0, cx1, cy1 = core_box(layout, settings, sizes)
    area = 0.0
    for name, component in layout["components"].items():
        if component["master"] not in sizes or sizes[component["master"]]["size"] is None:
            faults.append(f"utilization: no size for {component['master']} of {name}")
            continue
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        width, height = sizes[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / ((cx1 - cx0) * (cy1 - cy0))
    target = 100.0 * number(settings, "utilization")
    figures["core_um"] = f"{cx1 - cx0:.2f} x {cy1 - cy0:.2f}"
    figures["utilization_pct"] = f"{utilization:.1f}"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization: {utilization:.1f}% at global placement, target {target:.0f}%")


def check_macros(layout, settings, sizes, faults, figures):
    halo = number(settings, "macro_halo")
    clearance = number(settings, "macro_edge_clearance")
    cx0, cy0, cx1, cy1 = core_box(layout, settings, sizes)
    macros = {}
    for name, component in layout["components"].items():
        if sizes.get(component["master"], {}).get("class") != "BLOCK":
            continue
        if component["location"] is None:
            faults.append(f"macros: {name} is not placed")
            continue
        if component["orient"] not in MACRO_ORIENTATIONS:
            faults.append(f"macros: {name} is {component['orient']}, not R0 or MX")
        macros[name] = box_of(component, sizes)
    figures["macros"] = str(len(macros))
    if len(macros) != len(settings.get("record_slots", [])) // 3 + len(settings.get("bottom_west_slots", [])) // 3 \
            + len(settings.get("bottom_east_slots", [])) // 3:
        faults.append(f"macros: {len(macros)} placed, the settings place another number")
    for name, (x0, y0, x1, y1) in macros.items():
        if x0 < cx0 - 1e-6 or y0 < cy0 - 1e-6 or x1 > cx1 + 1e-6 or y1 > cy1 + 1e-6:
            faults.append(f"macros: {name} leaves the core")
        for gap in (x0 - cx0, y0 - cy0, cx1 - x1, cy1 - y1):
            if 1e-6 < gap < clearance - 1e-6:
                faults.append(f"macros: {name} is {gap:.2f} um from a core edge")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first], macros[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 2 * halo - 1e-6:
                faults.append(f"macros: {first} and {second} are {gap:.2f} um apart")
    for name, component in layout["components"].items():
        if component["location"] is None or sizes.get(component["master"], {}).get("class") == "BLOCK":
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for macro, (mx0, my0, mx1, my1) in macros.items():
            if x1 > mx0 - halo + 1e-6 and x0 < mx1 + halo - 1e-6 and y1 > my0 - halo + 1e-6 and y0 < my1 + halo - 1e-6:
                faults.append(f"macros: {name} is inside the halo of {macro}")
                break
    return macros


def pin_side(location, die):
    x0, y0, x1, y1 = die
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout, settings, macros, faults, figures):
    die = layout["die"]
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.replace("\\", "")
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, base)), None)
        if expected is None:
            faults.append(f"pins: {base} belongs to no edge")
            continue
        if pin["location"] is None:
            faults.append(f"pins: {base} is not placed")
            continue
        side = pin_side(pin["location"], die)
        if side != expected:
            faults.append(f"pins: {base} is on the {side} edge, not the {expected}")
        if pin["layer"] not in ALLOWED_LAYERS:
            faults.append(f"pins: {base} is on {pin['layer']}")
        sides.setdefault(expected, []).append((base, pin["location"]))
    figures["signal_pins"] = str(sum(len(v) for v in sides.values()))

    # Pass-through in the middle of the west edge, pixels below it
    raw_in = [loc[1] for name, loc in sides.get("west", []) if name.startswith("raw_in")]
    pixels = [loc[1] for name, loc in sides.get("west", []) if name.startswith("s_axis_")]
    if raw_in and pixels:
        middle = (die[1] + die[3]) / 2.0
        centre = (min(raw_in) + max(raw_in)) / 2.0
        if abs(centre - middle) > 0.1 * (die[3] - die[1]):
            faults.append(f"pins: raw_in is centred at {centre:.1f} um, not near the middle ({middle:.1f})")
        if max(pixels) > min(raw_in):
            faults.append("pins: pixel pins are not all below raw_in")

    # Clock, reset and scan in the north-west corner, clear of the macros
    north = [loc[0] for name, loc in sides.get("north", [])]
    if north:
        for macro, (mx0, my0, mx1, my1) in macros.items():
            if my1 > die[3] - 1.0 - 100.0 and mx0 < max(north) and mx1 > min(north):
                faults.append(f"pins: north pins lie over {macro}")
        if max(north) > (die[0] + die[2]) / 2.0:
            faults.append("pins: north pins are not in the west half")


def check_layers(layout, settings, faults, figures):
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name)
        if not isinstance(value, str) or "-" not in value:
            faults.append(f"layers: {name} is not a range ({value})")
            continue
        low, high = value.split("-", 1)
        if low not in ALLOWED_LAYERS or high not in ALLOWED_LAYERS or ALLOWED_LAYERS.index(low) > ALLOWED_LAYERS.index(high):
            faults.append(f"layers: {name} {value} leaves Metal1 to Metal5")
    for name, net in layout["nets"].items():
        extra = [layer for layer in net["layers"] if layer not in ALLOWED_LAYERS]
        if extra:
            faults.append(f"layers: net {name} is routed on {', '.join(sorted(extra))}")


def check_chains(layout, settings, faults, figures):
    chains = int(number(settings, "scan_chains"))
    scan_masters = settings.get("scan_twins", [])[1::2]
    data_pin = settings.get("scan_data_pin", "SCD")
    in_port = settings.get("scan_in_port", "scan_in")
    out_port = settings.get("scan_out_port", "scan_out")
    components = layout["components"]
    flops = {name for name, c in components.items() if c["master"] in scan_masters and not name.startswith("spare_")}
    if not flops:
        faults.append("scan: no scan flops")
        return
    net_of = {}
    loads = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name
            loads.setdefault(net_name, []).append((inst, pin))
    pattern, in_pin, out_pin = CHAIN_BUFFERS

    def next_hop(net, chain):
        """The next scan flop, or True at the scan output, searched through buffers on the way."""
        frontier = [net]
        visited = set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst in flops and pin == data_pin:
                        return inst
                    if inst == "PIN" and pin.replace("\\", "") == f"{out_port}[{chain}]":
                        return True
                    if inst != "PIN" and pin == in_pin and inst in components \
                            and re.search(pattern, components[inst]["master"].replace("sg13g2_", "")):
                        following.append(net_of.get((inst, out_pin)))
            frontier = following
        return None

    lengths = []
    seen = set()
    for chain in range(chains):
        net = net_of.get(("PIN", f"{in_port}[{chain}]"))
        if net is None:
            faults.append(f"scan: {in_port}[{chain}] drives nothing")
            lengths.append(0)
            continue
        length = 0
        ended = False
        for _ in range(len(flops) + 1):
            hop = next_hop(net, chain)
            if hop is True:
                ended = True
                break
            if hop is None:
                break
            if hop in seen:
                faults.append(f"scan: {hop} is in a chain twice")
                break
            seen.add(hop)
            length += 1
            net = net_of.get((hop, "Q"))
        if not ended:
            faults.append(f"scan: chain {chain} does not reach {out_port}[{chain}]")
        lengths.append(length)
    figures["chain_lengths"] = " ".join(str(n) for n in lengths)
    if max(lengths) - min(lengths) > 1:
        faults.append(f"scan: chains of {lengths} flops differ by more than one")
    if len(seen) != len(flops):
        faults.append(f"scan: {len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--final", required=True, help="DEF after scan stitching and detailed placement")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files, else the kit's")
    args = parser.parse_args(argv)

    faults = []
    figures = {}
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef or kit_lefs(settings))
        placed = read_def(args.placed)
        final = read_def(args.final)
        check_outline(final, settings, sizes, faults, figures)
        check_utilization(placed, settings, sizes, faults, figures)
        macros = check_macros(final, settings, sizes, faults, figures)
        check_pins(final, settings, macros, faults, figures)
        check_layers(final, settings, faults, figures)
        check_chains(final, settings, faults, figures)
    except CheckError as error:
        faults.append(str(error))
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        faults.append(f"check could not run: {type(error).__name__}: {error}")

    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FLOORPLAN FAIL" if faults else "FLOORPLAN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
