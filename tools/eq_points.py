"""Registers whose next state differs, from the equivalence checker's JSON report.

The run compares a netlist with RTL that is meant to differ from it, so the verdict must not be
EQUIVALENT and at least one failing point must be listed. Writes one register a line (the
netlist's instance name) and the cells that the checker suspects, as tab-separated text.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"eco diff: cannot read {args.report}: {error}")

    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        sys.exit("eco diff: the netlist equals the patched RTL, so the patch changes nothing")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if not failing:
        sys.exit(f"eco diff: verdict {verdict} with no failing point listed")

    lines = []
    for point in failing:
        candidate = point.get("candidate", "")
        register, _, pin = candidate.rpartition(":")
        if not register or not pin:
            sys.exit(f"eco diff: unexpected failing point {candidate!r}")
        lines.append(f"register\t{register}\t{pin}")
    for suspect in diagnosis.get("suspects") or []:
        lines.append(f"suspect\t{suspect.get('cell')}\t{suspect.get('type')}\t{suspect.get('net')}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco diff: {len(failing)} registers change next state, {len(diagnosis.get('suspects') or [])} suspect cells")


if __name__ == "__main__":
    main()
