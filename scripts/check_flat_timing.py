#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flat_timing.py : setup and hold across the hierarchy, every run
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
UNANNOTATED_LIMIT = 0.03     # share of nets left without parasitics

FIGURES = {
    "nets": re.compile(r"CHECK nets (\d+)"),
    "unannotated": re.compile(r"Found (\d+) unannotated drivers\."),
    "setup_wns": re.compile(r"worst slack max (-?\d+\.\d+)"),
    "setup_tns": re.compile(r"tns max (-?\d+\.\d+)"),
    "hold_wns": re.compile(r"worst slack min (-?\d+\.\d+)"),
    "hold_tns": re.compile(r"tns min (-?\d+\.\d+)"),
}


def read_run(log, status):
    """Figures of one corner and mode, and what kept them from counting."""
    problems = []
    figures = {}
    if not log.is_file():
        return figures, [f"no log {log}"]
    if not status.is_file():
        problems.append(f"no exit status {status}")
    elif status.read_text().strip() != "0":
        code = status.read_text().strip()
        problems.append(f"the timer ended with status {code}" + (" (time-out)" if code == "124" else ""))
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        for name, pattern in FIGURES.items():
            found = pattern.fullmatch(line.strip())
            if found:
                if name in figures:
                    problems.append(f"{log}:{number}: {name} given twice")
                figures[name] = float(found.group(1))
        if line.startswith(("CHECK", "worst slack", "tns ")) and not any(
                pattern.fullmatch(line.strip()) for pattern in FIGURES.values()):
            problems.append(f"{log}:{number}: cannot read {line.strip()!r}")
        if re.search(r"\b(ERROR|Error)\b", line) or re.search(r"WARNING STA-\d+\].* not found", line):
            problems.append(f"{log}:{number}: {line.strip()}")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"no {name.replace('_', ' ')} in {log}")
    if "nets" in figures and "unannotated" in figures and figures["nets"] > 0:
        share = figures["unannotated"] / figures["nets"]
        if share > UNANNOTATED_LIMIT:
            problems.append(f"{figures['unannotated']:.0f} of {figures['nets']:.0f} nets have no parasitics "
                            f"({100 * share:.1f}%, at most {100 * UNANNOTATED_LIMIT:.0f}%)")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="Judge flat setup and hold of kfp_top with its lanes.")
    parser.add_argument("--runs", required=True, help="folder with CORNER_MODE.log and CORNER_MODE.status")
    parser.add_argument("--parasitics", required=True, help="what the parasitics are, for the report")
    arguments = parser.parse_args()

    folder = Path(arguments.runs)
    failed = 0
    print(f"check_flat_timing: kfp_top with four kfp_lane, read flat, parasitics from {arguments.parasitics}")
    print(f"  {'corner':<6} {'mode':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  verdict")
    notes = []
    for corner in CORNERS:
        for mode in MODES:
            figures, problems = read_run(folder / f"{corner}_{mode}.log", folder / f"{corner}_{mode}.status")
            if not problems:
                if figures["setup_wns"] < 0:
                    problems.append(f"setup misses by {-figures['setup_wns']:.3f} ns")
                if figures["hold_wns"] < 0:
                    problems.append(f"hold misses by {-figures['hold_wns']:.3f} ns")
            values = [f"{figures[name]:>10.3f}" if name in figures else f"{'-':>10}"
                      for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
            print(f"  {corner:<6} {mode:<6} {' '.join(values)}  {'FAIL' if problems else 'PASS'}")
            notes += [f"{corner} {mode}: {problem}" for problem in problems]
            failed += bool(problems)
    for note in notes:
        print(f"  FAIL {note}")
    print(f"check_flat_timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
