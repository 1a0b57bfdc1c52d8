#!/usr/bin/env python3
"""Sustained throughput of the belt case over seeds and closes a line, one bench run each."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = 0.95
FIGURE = re.compile(r"^FIGURE sustained_throughput ([0-9.]+)$", re.M)
MISS = re.compile(r"^BENCH FAIL sustained throughput [0-9.]+ under [0-9.]+$", re.M)


def run_case(program, out, closes, seed, period):
    folder = out / f"closes{closes}_seed{seed}"
    written = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--only", "belt",
                              "--out", str(folder), "--belt-seed", str(seed), "--belt-closes", str(closes)],
                             capture_output=True, text=True)
    if written.returncode != 0:
        return closes, seed, None, f"case not written: {written.stdout[-300:]}{written.stderr[-300:]}"
    log = folder / "run.log"
    with log.open("w") as handle:
        status = subprocess.run([program, "+test=workload", "+case=belt", "+idle=0", f"+cases={folder}",
                                 f"+period_ns={period}"], stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    figure = FIGURE.search(text)
    if not figure:
        return closes, seed, None, f"no sustained_throughput figure (exit {status}, {log})"
    value = float(figure.group(1))
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    if any(not MISS.match(line) for line in failures) or "wrong result beats" in text:
        return closes, seed, value, f"results differ from the model ({log})"
    if not failures and "BENCH PASS" not in text:
        return closes, seed, value, f"the run did not end ({log})"
    return closes, seed, value, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--program", required=True, help="the bench, built as a program")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seeds", default="1-12", help="seeds at 21 closes a line, as FIRST-LAST")
    parser.add_argument("--closes", default="16 26 30 34 35 36 37 38", help="other closes a line")
    parser.add_argument("--closes-seeds", default="1-3", help="seeds for each of --closes, as FIRST-LAST")
    parser.add_argument("--period", default="8.333")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    def seed_range(text):
        first, last = (int(part) for part in text.split("-"))
        return range(first, last + 1)

    jobs = [(21, seed) for seed in seed_range(args.seeds)]
    jobs += [(int(closes), seed) for closes in args.closes.split() for seed in seed_range(args.closes_seeds)]
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_case(args.program, args.out, job[0], job[1], args.period), jobs))

    broken = 0
    print(f"{'closes':>6s} {'seed':>4s} {'pixel/cycle':>11s}")
    for closes, seed, value, problem in sorted(results):
        shown = f"{value:.4f}" if value is not None else "-"
        note = f"  {problem}" if problem else ("" if value >= TARGET else f"  under {TARGET}")
        print(f"{closes:6d} {seed:4d} {shown:>11s}{note}")
        broken += problem is not None
    if broken:
        raise SystemExit(f"belt sweep: {broken} of {len(results)} runs gave no valid figure")

    workload = [value for closes, _, value, _ in results if closes == 21]
    print(f"belt sweep: 21 closes a line, {len(workload)} seeds, {min(workload):.4f} to {max(workload):.4f}")
    largest = None
    for closes in sorted({closes for closes, _, _, _ in results}):
        if any(value < TARGET for c, _, value, _ in results if c == closes):
            break
        largest = closes
    print(f"belt sweep: every run meets {TARGET} up to {largest} closes a line")


if __name__ == "__main__":
    main()
