#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_boundary.py : top's side of each lane port against its budget
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Port groups, as boundary_timing.tcl names them
INTERFACES = (
    ("rst_n", "in"),
    ("valid_gate", "in"),
    ("valid_port", "in"),
    ("ray_data", "in"),
    ("img_data", "in"),
    ("cnt_ready", "in"),
    ("ray_ready", "out"),
    ("img_ready", "out"),
    ("cnt_data", "out"),
)

VIEW = re.compile(r"BOUNDARY view (\S+) corner (\S+) side (\S+) period (-?\d+\.\d+)")
CLOCK = re.compile(r"BOUNDARY clock (\S+) early (-?\d+\.\d+) late (-?\d+\.\d+) registers (\d+)")
BUDGET = re.compile(r"BOUNDARY budget (\S+) +(in|out) +(-?\d+\.\d+) +ports (\d+)")
NO_BUDGET = re.compile(r"BOUNDARY budget (\S+) +(in|out) +none +ports (\d+) +without(.*)")
SIDES = re.compile(r"BOUNDARY (\S+) +(in|out) +(\S+) +top +(-?\d+\.\d+) +lane +(-?\d+\.\d+) +"
                   r"slack +(-?\d+\.\d+) +paths +(\d+) +(.*)")


def read_run(folder, run, view):
    """BOUNDARY lines of one run, and what kept them from counting."""
    log = folder / f"{run}.log"
    status = folder / f"{run}.status"
    problems = []
    if not log.is_file():
        return {}, [f"no log {log}"]
    if not status.is_file():
        problems.append(f"no exit status {status}")
    elif status.read_text().strip() != "0":
        code = status.read_text().strip()
        problems.append(f"{log}: the timer ended with status {code}" + (" (time-out)" if code == "124" else ""))

    found = {"view": None, "budgets": {}, "missing": {}, "sides": {}}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        where = f"{log}:{number}"
        if re.search(r"\b(ERROR|Error)\b", line):
            problems.append(f"{where}: {line}")
        if not line.startswith("BOUNDARY"):
            continue
        if match := VIEW.fullmatch(line):
            if found["view"]:
                problems.append(f"{where}: a second view line")
            found["view"] = (match[1], match[2], match[3], float(match[4]))
        elif CLOCK.fullmatch(line):
            pass
        elif match := BUDGET.fullmatch(line):
            key = (match[1], match[2])
            if key in found["budgets"] or key in found["missing"]:
                problems.append(f"{where}: budget of {match[1]} given twice")
            found["budgets"][key] = float(match[3])
        elif match := NO_BUDGET.fullmatch(line):
            ports = match[4].strip()
            found["missing"][(match[1], match[2])] = f"no -max delay on {ports}" if ports else "no port matches"
        elif match := SIDES.fullmatch(line):
            key = (match[1], match[2], match[3])
            if key in found["sides"]:
                problems.append(f"{where}: {match[1]} of {match[3]} given twice")
            found["sides"][key] = (float(match[4]), int(match[7]), match[8])
        else:
            problems.append(f"{where}: cannot read {line!r}")

    if not found["view"]:
        problems.append(f"no view line in {log}")
    elif found["view"][0] != view or found["view"][2] != "max":
        problems.append(f"{log} is the {found['view'][0]} view on {found['view'][2]}, not the {view} view on max")
    return found, problems


def main():
    parser = argparse.ArgumentParser(description="Judge the top's side of each lane port against the lane's budget.")
    parser.add_argument("--runs", required=True, help="folder with lane_slow and flat_slow logs and exit statuses")
    parser.add_argument("--lanes", required=True, help="lane instances of the flat view")
    arguments = parser.parse_args()

    folder = Path(arguments.runs)
    lanes = arguments.lanes.split()
    lane_view, lane_problems = read_run(folder, "lane_slow", "lane")
    flat_view, flat_problems = read_run(folder, "flat_slow", "flat")
    notes = lane_problems + flat_problems
    if not lanes:
        notes.append("no lane instances given")
    if lane_view.get("view") and flat_view.get("view") and lane_view["view"][3] != flat_view["view"][3]:
        notes.append(f"the lane view has a period of {lane_view['view'][3]:.3f} ns, "
                     f"the flat view {flat_view['view'][3]:.3f} ns")

    print(f"check_boundary: top's side of each lane port at the slow corner, worst of {' '.join(lanes)}, "
          f"against the budget in the lane's SDC")
    print(f"  {'ports':<10} {'dir':<3} {'top side':>9} {'budget':>9} {'margin':>9}  {'lane':<8} verdict")
    failed = bool(notes)
    for name, direction in INTERFACES:
        problems = []
        budget = lane_view.get("budgets", {}).get((name, direction))
        if budget is None:
            why = lane_view.get("missing", {}).get((name, direction), "no budget line")
            problems.append(f"no budget in the lane's SDC ({why})")

        worst = None
        for lane in lanes:
            side = flat_view.get("sides", {}).get((name, direction, lane))
            if side is None:
                problems.append(f"no figure for {lane}")
            elif side[1] == 0:
                problems.append(f"no paths for {lane}")
            elif worst is None or side[0] > worst[0]:
                worst = (side[0], lane, side[2])

        margin = budget - worst[0] if worst and budget is not None else None
        if margin is not None and margin < 0:
            problems.append(f"top's side {worst[0]:.3f} ns at {worst[1]} exceeds its budget of {budget:.3f} ns "
                            f"by {-margin:.3f} ns, {worst[2]}")
        figures = [f"{value:>9.3f}" if value is not None else f"{'-':>9}"
                   for value in (worst[0] if worst else None, budget, margin)]
        print(f"  {name:<10} {direction:<3} {' '.join(figures)}  {worst[1] if worst else '-':<8} "
              f"{'FAIL' if problems else 'PASS'}")
        notes += [f"{name}: {problem}" for problem in problems]
        failed |= bool(problems)

    for note in notes:
        print(f"  FAIL {note}")
    print(f"check_boundary: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
