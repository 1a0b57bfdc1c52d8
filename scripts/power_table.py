#!/usr/bin/env python3
"""Clock-gating table: register groups of a layout, their power, how often they load, and the
saving that a clock gate is predicted to give. Writes reStructuredText."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Register groups by name in the base layout, the load counters of the bench run that say when
# each group must take new data, and the decision with its reason
GROUPS = [
    ("close queue entries", r"u_scorer\.u_close_queue\.entry_", r"u_close_queue\.g_entry\[\d+\]\.u_gate", 32,
     "gated, one gate per entry"),
    ("label pool state vectors", r"u_matcher\.u_pool\.(live|merged_new|merged_old|continued)\b", r"u_pool\.g_slice\[\d+\]\.u_gate", 16,
     "gated, one gate per 16 labels"),
    ("pending fetch bits", r"u_record\.pending\b", r"u_record\.g_pending\[\d+\]\.u_gate", 16,
     "gated, one gate per 16 labels"),
    ("last-record words", r"u_slice\.last_record\b", r"u_slice\.g_word\[\d\]\.u_last_gate", 8,
     "gated, one gate per word and slice"),
    ("contribution words", r"u_slice\.contribution\b", r"u_slice\.g_word\[\d\]\.u_contribution_gate", 8,
     "gated, one gate per word and slice"),
    ("scorer lanes", r"u_scorer\.(lane_weight|lane_feature|g_lane\[\d\]\.u_lane\.|tag_last\[0\]|tag_grade\[0\])", r"u_scorer\.g_lane\[\d\]\.u_gate", 4,
     "gated while an object is scored, one gate per lane"),
    ("scorer sums and bias products", r"u_scorer\.(sum_(current|next|grade|starts|ends|has_next)|bias_(partial_low|partial_high|stage_grade|product|product_grade)|running|score|score_grade|best|best_grade)\b",
     r"u_scorer\.u_gate_sums", 1, "gated while an object is scored"),
    ("frame summary fields", r"u_scorer\.frame_(dropped|lines|flags)\b", r"u_scorer\.u_gate_summary", 1,
     "gated, loads once a frame"),
    ("input skid entries", r"u_axis_in\.skid\b", r"u_axis_in\.g_skid\[\d\]\.u_gate", 2,
     "gated, one gate per entry"),
    ("input beat register", r"u_axis_in\.in_beat\b", r"u_axis_in\.u_count_beat", 0,
     "not gated: loads in most cycles, and its enable would come straight from the stream ports"),
    ("pixel stage", r"u_pixel\.(pixel_band|pixel_class|pixel_x)\b", r"u_pixel\.u_count_pixel", 0,
     "not gated: loads in most cycles"),
    ("run accumulators", r"u_run_acc\.", r"u_run_acc\.u_count_band", 0,
     "not gated: the enable is the foreground compare on the run accumulator loop, whose slack the specification bounds"),
    ("record read capture", r"u_slice\.capture\b", r"u_slice\.u_count_capture", 0,
     "not gated: the macro output also changes on writes, and the target is met without it"),
    ("pass-through stages", r"u_passthru\.stage_", None, 0,
     "not gated: loads in every cycle"),
]


def read_power(path):
    power = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power table: unexpected header in {path}: {header}")
        for row in rows:
            power[row[0].replace("\\", "")] = (row[1], float(row[-1]))
    if not power:
        sys.exit(f"power table: no instances in {path}")
    return power


def read_sinks(path):
    sinks = []
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows) != ["register", "cell", "gate", "leaf"]:
            sys.exit(f"power table: unexpected header in {path}")
        for register, cell, gate, leaf in rows:
            sinks.append((register.replace("\\", ""), gate.replace("\\", ""), leaf.replace("\\", "")))
    if not sinks:
        sys.exit(f"power table: no registers in {path}")
    return sinks


def read_loads(path):
    loads = {}
    with open(path) as log:
        for line in log:
            if line.startswith("LOADS "):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"power table: unparsed line in {path}: {line.strip()}")
                loads[fields[1]] = int(fields[2]) / int(fields[3])
    if not loads:
        sys.exit(f"power table: no load counts in {path}")
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power of the base layout (TSV)")
    parser.add_argument("--sinks", required=True, help="clock gate and leaf of each base register (TSV)")
    parser.add_argument("--loads", required=True, help="log of the bench run with load counters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_power(args.power)
    sinks = read_sinks(args.sinks)
    loads = read_loads(args.loads)

    # Each leaf buffer's power is shared among its registers
    per_leaf = defaultdict(int)
    for register, gate, leaf in sinks:
        per_leaf[leaf] += 1
    for leaf in per_leaf:
        if leaf not in power:
            sys.exit(f"power table: leaf {leaf} has no power figure")

    # A register behind a gate that is almost never open draws what a stopped register draws
    gates = [name for name, (cell, watts) in power.items() if "gcp" in cell]
    if not gates:
        sys.exit("power table: the base layout has no clock gate")
    gate_watts = sum(power[name][1] for name in gates) / len(gates)
    stopped = [register for register, gate, leaf in sinks if gate.startswith("u_front.u_run_queue.")]
    if not stopped:
        sys.exit("power table: no registers behind the run queue's gates in the base layout")
    stopped_watts = sum(power[register][1] for register in stopped) / len(stopped)

    claimed = set()
    rows = []
    for name, pattern, counter, gate_count, decision in GROUPS:
        members = [(register, leaf) for register, gate, leaf in sinks if re.search(pattern, register)]
        if not members:
            sys.exit(f"power table: group {name} matches no register")
        overlap = claimed.intersection(register for register, leaf in members)
        if overlap:
            sys.exit(f"power table: group {name} takes registers of another group, such as {sorted(overlap)[0]}")
        claimed.update(register for register, leaf in members)
        flop_watts = sum(power[register][1] for register, leaf in members)
        leaf_watts = sum(power[leaf][1] / per_leaf[leaf] for register, leaf in members)
        if counter is None:
            duty = 1.0
        else:
            counts = [value for key, value in loads.items() if re.search(counter, key)]
            if not counts:
                sys.exit(f"power table: no load counter for group {name}")
            duty = sum(counts) / len(counts)
        gates_needed = max(gate_count, 1)
        saving = (1.0 - duty) * (flop_watts - len(members) * stopped_watts + leaf_watts) - gates_needed * gate_watts
        rows.append((name, len(members), duty, flop_watts + leaf_watts, saving, decision))

    def group_watts(members):
        return sum(power[register][1] + power[leaf][1] / per_leaf[leaf] for register, leaf in members)

    gated_before = [(register, leaf) for register, gate, leaf in sinks if register not in claimed and gate != "-"]
    other = [(register, leaf) for register, gate, leaf in sinks if register not in claimed and gate == "-"]

    header = ("group", "flops", "loads in", "1.0 power", "predicted saving", "decision")
    lines = [
        ".. Generated by scripts/power_table.py (make power-table); do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - " + "\n     - ".join(header),
    ]
    for name, flops, duty, watts, saving, decision in rows:
        lines.append("   * - " + "\n     - ".join([
            name, f"{flops:,}", f"{100 * duty:.1f}%", f"{1e3 * watts:.2f} mW", f"{1e3 * saving:.2f} mW", decision]))
    lines.append("   * - " + "\n     - ".join([
        "gated in 1.0", f"{len(gated_before):,}", "", f"{1e3 * group_watts(gated_before):.2f} mW", "",
        "run queue entries, feature buffer, coefficient window and bias words, coefficient staging"]))
    lines.append("   * - " + "\n     - ".join([
        "other registers", f"{len(other):,}", "", f"{1e3 * group_watts(other):.2f} mW", "",
        "not gated: control and small groups, under 64 flops each"]))
    lines += [
        "",
        f"A clock gate draws {1e6 * gate_watts:.2f} uW and a register behind a gate that is almost never open "
        f"{1e6 * stopped_watts:.2f} uW in the base layout ({len(gates)} gates, {len(stopped):,} run queue registers).",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"POWER_TABLE PASS {len(rows)} groups, {len(claimed):,} of {len(sinks):,} registers")


if __name__ == "__main__":
    main()
