#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power.py : idle-to-full standard-cell power ratio
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ANNOTATED_LEAST = 0.95       # share of pins that the dump must cover
RUNS = ("full", "idle")


class CheckError(Exception):
    pass


def status_of(path):
    if not path.is_file():
        raise CheckError(f"no exit status {path}")
    code = path.read_text().strip()
    if code != "0":
        raise CheckError(f"{path.with_suffix('.log')} ended with status {code}"
                         + (" (time-out)" if code == "124" else ""))


def bench_figures(log):
    """FIGURE lines of a testbench run that passed."""
    if not log.is_file():
        raise CheckError(f"no log {log}")
    figures = {}
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.startswith("FIGURE"):
            found = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line.strip())
            if not found:
                raise CheckError(f"{log}:{number}: cannot read {line.strip()!r}")
            figures[found.group(1)] = float(found.group(2))
        elif line.strip() == "BENCH PASS":
            passed = True
        elif re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|ACTIVITY ERROR", line):
            raise CheckError(f"{log}:{number}: {line.strip()}")
    if not passed:
        raise CheckError(f"{log} has no BENCH PASS")
    return figures


def window(arguments):
    log = Path(arguments.log)
    status_of(Path(arguments.status))
    figures = bench_figures(log)
    start, end = arguments.figures
    for name in (start, end):
        if name not in figures:
            raise CheckError(f"{log} prints no FIGURE {name}")
    if figures[end] <= figures[start]:
        raise CheckError(f"{log}: the window from {figures[start]} to {figures[end]} ns is empty")
    print(f"+activity_from_ns={figures[start]:.1f} +activity_to_ns={figures[end]:.1f}")
    return 0


def power_report(log):
    """Groups of the power report and the share of pins that the dump covered."""
    if not log.is_file():
        raise CheckError(f"no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    groups = {}
    annotated = unannotated = None
    table = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if re.search(r"\b(ERROR|Error)\b", line):
            raise CheckError(f"{log}:{number}: {text}")
        if "STA-1452" in line:
            raise CheckError(f"{log}:{number}: the dump's clock disagrees with the constraints: {text}")
        found = re.fullmatch(r"vcd\s+(\d+)", text)
        if found:
            annotated = int(found.group(1))
        found = re.fullmatch(r"unannotated\s+(\d+)", text)
        if found:
            unannotated = int(found.group(1))
        if text.startswith("Group") and "Internal" in text:
            table = True
            continue
        if table:
            if text.startswith("Power") or set(text) <= {"-"}:
                continue
            found = re.fullmatch(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%", text)
            if found and found.group(1) in GROUPS:
                groups[found.group(1)] = [float(value) for value in found.groups()[1:]]
                continue
            if re.fullmatch(r"(\S+%\s*)+", text):
                table = False
                continue
            raise CheckError(f"{log}:{number}: cannot read {text!r} in the power report")
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise CheckError(f"{log}: no {', '.join(missing)} row in the power report")
    if annotated is None or unannotated is None:
        raise CheckError(f"{log}: no activity annotation counts")
    share = annotated / max(1, annotated + unannotated)
    if share < ANNOTATED_LEAST:
        raise CheckError(f"{log}: the dump covers {100 * share:.1f}% of the pins, "
                         f"at least {100 * ANNOTATED_LEAST:.0f}% needed")
    total = groups["Total"][3]
    parts = sum(groups[name][3] for name in GROUPS[:-1])
    if abs(parts - total) > 1e-3 * max(total, 1e-12):
        raise CheckError(f"{log}: the groups add up to {parts:.6e} W, the total is {total:.6e} W")
    return groups, share


def judge(arguments):
    folder = Path(arguments.folder)
    results = {}
    for run in RUNS:
        window_text = (folder / f"{run}.window").read_text().strip() if (folder / f"{run}.window").is_file() else ""
        found = re.fullmatch(r"\+activity_from_ns=(\S+) \+activity_to_ns=(\S+)", window_text)
        if not found:
            raise CheckError(f"no window for the {run} run in {folder / (run + '.window')}")
        start, end = float(found.group(1)), float(found.group(2))

        # The dumping run must repeat the first one
        status_of(folder / f"{run}_dump.status")
        dump_log = folder / f"{run}_dump.log"
        first = bench_figures(folder / f"{run}_window.log")
        second = bench_figures(dump_log)
        if first != second:
            changed = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
            raise CheckError(f"the dumping {run} run differs from the first in {', '.join(changed)}")
        dumped = re.search(r"^ACTIVITY \S+ from (\S+) to (\S+) ns$", dump_log.read_text(), re.M)
        if not dumped or abs(float(dumped.group(1)) - start) > 0.05 or abs(float(dumped.group(2)) - end) > 0.05:
            raise CheckError(f"{dump_log} did not dump the window from {start} to {end} ns")

        status_of(folder / f"{run}_power.status")
        groups, share = power_report(folder / f"{run}_power.log")
        cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        results[run] = {"start": start, "end": end, "groups": groups, "share": share, "cells": cells}

    full, idle = results["full"], results["idle"]
    if full["cells"] <= 0:
        raise CheckError("the full-load standard-cell power is not positive")
    ratio = idle["cells"] / full["cells"]

    print(f"check_power: kfp_top with four kfp_lane at the typical corner, parasitics from {arguments.parasitics}")
    print(f"  {'group (mW)':<16} {'full':>10} {'idle':>10}")
    for name in GROUPS:
        print(f"  {name:<16} {1e3 * full['groups'][name][3]:>10.3f} {1e3 * idle['groups'][name][3]:>10.3f}")
    print(f"  {'standard cells':<16} {1e3 * full['cells']:>10.3f} {1e3 * idle['cells']:>10.3f}")
    for run in RUNS:
        result = results[run]
        print(f"  {run} window {result['start']:.1f} to {result['end']:.1f} ns, "
              f"{100 * result['share']:.1f}% of pins from the dump")
    verdict = ratio <= arguments.limit
    print(f"  {'PASS' if verdict else 'FAIL'} idle standard-cell power is {100 * ratio:.1f}% of full load"
          + ("" if verdict else f", above the limit of {100 * arguments.limit:.0f}%")
          + (f", at most {100 * arguments.limit:.0f}%" if verdict else ""))
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser(description="Idle-to-full standard-cell power of kfp_top from two dumps.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("window", help="the window that a testbench run printed, as plusargs")
    first.add_argument("--log", required=True)
    first.add_argument("--status", required=True)
    first.add_argument("--figures", nargs=2, required=True, metavar=("START", "END"))
    second = steps.add_parser("judge", help="the ratio from the power reports of both runs")
    second.add_argument("--folder", required=True)
    second.add_argument("--limit", type=float, required=True)
    second.add_argument("--parasitics", required=True, help="what the parasitics are, for the report")
    arguments = parser.parse_args()
    try:
        result = window(arguments) if arguments.step == "window" else judge(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"  FAIL {error}", file=sys.stderr if arguments.step == "window" else sys.stdout)
        result = 1
    if arguments.step == "judge":
        print(f"check_power: {'FAIL' if result else 'PASS'}")
    return result


if __name__ == "__main__":
    sys.exit(main())
