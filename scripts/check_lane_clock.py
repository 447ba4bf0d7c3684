#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lane_clock.py : bench runs and verdict of the lane clock check
# ----------------------------------------------------------------------------
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LANES = 4
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\b[Ee]rror:")
SUMMARY = re.compile(r"lane clock (\S+): (\d+) edges in (\d+) cycles, stopped (\d+) times for (\d+) cycles, "
                     r"(\d+) edges at the limit, (\d+) image words written in the cycle after their transfer")


def bench_runs(design, only):
    """Each run of the design description, with sign-off's period added last."""
    description = json.loads(Path(design).read_text())
    period = "%g" % description["clocks"][0]["period_ns"]
    runs = []
    for entry in description["bench"]["plusargs"]:
        test = re.search(r"\+test=(\S+)", entry)
        if only and (not test or test.group(1) not in only):
            continue
        name = entry.replace(" ", "").replace("+", "_").strip("_")
        runs.append((name, entry.split() + [f"+period_ns={period}"]))
    return runs


def run(bench, out, timeout, name, plusargs):
    log = out / f"{name}.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run([bench] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return judge(log, status)


def judge(log, status):
    """Failures of one run, and its lanes' figures summed."""
    failures = []
    passed = False
    lanes = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if FAILURE.search(line):
            failures.append(f"{log.name}:{number}: {line.strip()}")
        elif line.strip() == "BENCH PASS":
            passed = True
        elif line.startswith("lane clock "):
            found = SUMMARY.fullmatch(line.strip())
            if not found:
                failures.append(f"{log.name}:{number}: cannot read {line.strip()!r}")
            else:
                lanes[found.group(1)] = [int(value) for value in found.groups()[1:]]
    if status != 0:
        failures.append(f"the bench ended with status {status}")
    if not failures and not passed:
        failures.append("no BENCH PASS line")
    if len(lanes) != LANES:
        failures.append(f"{len(lanes)} lanes reported, not {LANES}")
    for lane, figures in lanes.items():
        if figures[0] == 0:
            failures.append(f"{lane} saw no lane clock edge")
    totals = [sum(figures[index] for figures in lanes.values()) for index in range(6)]
    return failures, totals


def main():
    parser = argparse.ArgumentParser(description="Run the lane clock check on every bench run of the top.")
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--design", required=True, help="design description with the bench's runs")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    parser.add_argument("--only", action="append", help="a test to run, all of them when left out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    arguments = parser.parse_args()

    bench = Path(arguments.bench)
    out = Path(arguments.out)
    runs = bench_runs(arguments.design, arguments.only)
    if not bench.is_file():
        print(f"check_lane_clock: FAIL, no bench {bench}")
        return 1
    if not runs:
        print(f"check_lane_clock: FAIL, no run of {arguments.design} matches {arguments.only}")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(bench, out, arguments.timeout, *entry), runs))

    failed = 0
    for (name, _), (failures, totals) in zip(runs, results):
        edges, cycles, stops, stopped, at_limit, words = totals
        if failures:
            failed += 1
            print(f"FAIL {name}")
            for failure in failures:
                print(f"  {failure}")
        else:
            print(f"PASS {name}: {edges} lane clock edges in {cycles} lane cycles, {stops} stops, "
                  f"{at_limit} edges at the limit, {words} image words written")
    print(f"check_lane_clock: {'FAIL' if failed else 'PASS'}, {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
