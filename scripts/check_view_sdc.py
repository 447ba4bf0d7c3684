#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_view_sdc.py : hand-off SDC timed on the views alone
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_groups  # noqa: E402

LEVELS = ("kfp_lane", "kfp_top")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
BLOCKS = {"kfp_top": ("kfp_lane",)}
SHARE = 0.02              # of the shortest clock period
TIMEOUT = 900
SHOWN = 6                 # problems printed of each run

FIGURES = {
    "setup": re.compile(r"worst slack max (-?\d+\.\d+)"),
    "hold": re.compile(r"worst slack min (-?\d+\.\d+)"),
    "unannotated": re.compile(r"Found (\d+) unannotated drivers\."),
    "partial": re.compile(r"Found (\d+) partially unannotated drivers\."),
}
SPARES = spare_groups.Definition()
PERIOD = re.compile(r"CHECK period (\S+) (\d+\.\d+)")


def read_list(path):
    if not path.is_file():
        raise FileNotFoundError(f"no kit list {path}")
    return path.read_text().split()


def session(arguments, level, mode, corner):
    """Inputs of one run, and the problems found before it starts."""
    build = Path(arguments.build)
    kit = build / "kit"
    views = Path(arguments.views) if arguments.views else build / level / "views"
    sdc = Path(arguments.sdc) / f"{level}.{mode}.sdc" if arguments.sdc else views / f"{level}.{mode}.sdc"
    inputs = {"netlist": views / f"{level}.v", "spef": views / f"{level}.spef", "sdc": sdc}
    problems = []
    libs = []
    try:
        libs += read_list(kit / f"cell_lib_{corner}.list") + read_list(kit / f"{level}.macro_lib_{corner}.list")
    except FileNotFoundError as error:
        problems.append(str(error))
    libs += [str(build / block / "views" / f"{block}_{corner}.lib") for block in BLOCKS.get(level, ())]
    for path in [*inputs.values(), *map(Path, libs)]:
        if not path.is_file():
            problems.append(f"no file {path}")
    return inputs, libs, problems


def run(arguments, level, mode, corner):
    inputs, libs, problems = session(arguments, level, mode, corner)
    log = Path(arguments.out) / f"{level}_{mode}_{corner}.log"
    findings = log.with_suffix(".check_setup")
    for stale in (log, findings):
        stale.unlink(missing_ok=True)
    if problems:
        return log, problems
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=str(inputs["netlist"]),
                       CHECK_SPEF=str(inputs["spef"]), CHECK_SDC=str(inputs["sdc"]), CHECK_FINDINGS=str(findings))
    script = Path(__file__).with_suffix(".tcl")
    try:
        with log.open("w") as stream:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return log, [f"the timer ran past {TIMEOUT} s"]
    except OSError as error:
        return log, [f"cannot start the timer: {error}"]
    if status:
        problems.append(f"the timer ended with status {status}")
    return log, problems


def read_log(log):
    """Figures of one run, and whatever keeps them from counting."""
    figures, periods, problems = {}, {}, []
    if not log.is_file():
        return figures, periods, [f"no log {log}"]
    lines = log.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{log.name}:{number}"
        if text.startswith("CHECK unconstrained "):
            # A spare flop's clock pin is tied low by design, so it alone may
            # stand as an unclocked register pin.
            found = re.fullmatch(r"CHECK unconstrained (\S+)/CLK \(unclocked register/latch pins\)", text)
            if not (found and SPARES.pattern.match(found.group(1))):
                problems.append(f"{where}: unconstrained {text.split(' ', 2)[2]}")
        if re.search(r"\b(Error|ERROR)\b", text) or re.search(r"not found|unknown|cannot", text, re.IGNORECASE):
            problems.append(f"{where}: {text}")
        elif text.startswith("Warning"):
            problems.append(f"{where}: {text}")
        for name, pattern in FIGURES.items():
            found = pattern.fullmatch(text)
            if found:
                figures[name] = float(found.group(1))
        found = PERIOD.fullmatch(text)
        if found:
            periods[found.group(1)] = float(found.group(2))
    if "CHECK end" not in (line.strip() for line in lines):
        problems.append(f"{log.name}: the run did not finish")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"{log.name}: no {name} figure")
    # The driver pins follow each count, one a line. The spare cells' outputs
    # are open by design and drive no net, so only others count.
    listed = {"unannotated": [], "partial": []}
    for number, line in enumerate(lines):
        for name in listed:
            if FIGURES[name].fullmatch(line.strip()):
                for following in lines[number + 1:]:
                    if not re.fullmatch(r"\s+\S+/\S+", following):
                        break
                    listed[name].append(following.strip())
    for name, pins in listed.items():
        if name in figures and len(pins) != figures[name]:
            problems.append(f"{log.name}: {figures[name]:.0f} {name} drivers, {len(pins)} driver pins listed")
    others = [pin for pins in listed.values() for pin in pins if not SPARES.pattern.match(pin.split("/")[0])]
    if others:
        problems.append(f"{log.name}: {len(others)} unannotated or partially annotated drivers besides the "
                        f"spare cells' open outputs, such as {', '.join(others[:5])}")
    if not periods:
        problems.append(f"{log.name}: no clock")
    return figures, periods, problems


def signoff_figures(folder, name):
    path = Path(folder) / name / "report.json"
    if not path.is_file():
        return None, f"no sign-off report {path}"
    try:
        return json.loads(path.read_text())["figures"], None
    except (ValueError, KeyError) as error:
        return None, f"cannot read the figures of {path}: {error}"


def main():
    parser = argparse.ArgumentParser(description="Time each level's hand-off views with its view SDC and "
                                                 "compare the worst slacks with sign-off's.")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/views and kit")
    parser.add_argument("--reports", required=True, help="sign-off folder with LEVEL/report.json")
    parser.add_argument("--out", required=True, help="folder for the timer's logs")
    parser.add_argument("--sdc", help="folder with LEVEL.MODE.sdc, instead of each level's views")
    parser.add_argument("--views", help="folder with one level's views, instead of the build's")
    parser.add_argument("--run", help="sign-off run of one level in the report folder, instead of the level's")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if (arguments.views or arguments.run) and len(arguments.levels) != 1:
        parser.error("--views and --run take one level")

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    runs = [(level, mode, corner) for level in arguments.levels for mode in arguments.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda key: run(arguments, *key), runs))

    print(f"check_view_sdc: views and view SDC of each level against sign-off in {arguments.reports}"
          + (f", views from {arguments.views}" if arguments.views else "")
          + (f", run {arguments.run}" if arguments.run else ""))
    print(f"  {'level':<9} {'mode':<6} {'corner':<6} {'check':<6} {'view':>9} {'sign-off':>9} {'diff':>7} "
          f"{'limit':>6}  verdict")
    notes = []
    failed = 0
    for (level, mode, corner), (log, problems) in zip(runs, results):
        figures, periods, found = read_log(log) if log.is_file() else ({}, {}, [])
        problems += found
        reference, missing = signoff_figures(arguments.reports, arguments.run or level)
        if missing:
            problems.append(missing)
        limit = SHARE * min(periods.values()) if periods else None
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            theirs = reference.get(key) if reference else None
            if reference is not None and theirs is None:
                problems.append(f"no figure {key} in the sign-off report")
            ours = figures.get(check)
            difference = ours - theirs if ours is not None and theirs is not None else None
            verdict = "PASS"
            if difference is None or limit is None:
                verdict = "FAIL"
            elif abs(difference) > limit:
                verdict = "FAIL"
                problems.append(f"{check} WNS {ours:.3f} ns lies {difference:+.3f} ns from sign-off's "
                                f"{theirs:.3f} ns, more than {limit:.3f} ns")
            print(f"  {level:<9} {mode:<6} {corner:<6} {check:<6} "
                  + " ".join(f"{value:>{width}.3f}" if value is not None else f"{'-':>{width}}"
                             for value, width in ((ours, 9), (theirs, 9), (difference, 7), (limit, 6)))
                  + f"  {'FAIL' if problems else verdict}")
        problems = list(dict.fromkeys(problems))
        notes += [f"{level} {mode} {corner}: {problem}" for problem in problems[:SHOWN]]
        if len(problems) > SHOWN:
            notes.append(f"{level} {mode} {corner}: {len(problems) - SHOWN} more, in {log}")
        failed += bool(problems)
    for note in notes:
        print(f"  FAIL {note}")
    print(f"check_view_sdc: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
