#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpt.py : worst setup and hold paths of a sign-off run
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "slow_1p08V_125C", "max"),
          ("hold", "fast_1p32V_m40C", "min"))
WORST = 5

COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
PIN_LINE = re.compile(r"^(?P<numbers>[-\d.\s]*?)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^()]+)\)\s*$")
LABELS = (r"clock \S+ \((?:rise|fall) edge\)", "clock source latency", r"clock network delay \(\w+\)",
          "clock uncertainty", "clock reconvergence pessimism", "(?:input|output) external delay",
          "library (?:setup|hold|recovery|removal) time", "clock gating (?:setup|hold) time",
          "max_delay", "min_delay", "data arrival time", "data required time")
LABEL_LINE = re.compile(r"^(?P<numbers>[-\d.\s]*?\d)\s+(?:[\^v]\s+)?(?P<label>" + "|".join(LABELS) + r")\s*$")
NAME_LINE = re.compile(r"^(?P<key>Startpoint|Endpoint):\s+(?P<name>\S+)(?:\s+\(.*\))?\s*$")
RULE_LINE = re.compile(r"^(-+)?\s*$")
SLACK_LINE = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack\s+\((?:MET|VIOLATED)\)\s*$")
PORT_CELLS = ("in", "out", "inout")

TITLES = ("Startpoint", "Endpoint", "Group", "Slack (ns)", "Depth", "Largest stage", "Cell", "Delay (ns)")
RIGHT = (3, 4, 7)

# Rounding to four digits lets a sum differ from the printed total by this much.
ROUNDING = 0.0003


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, start, end, group, slack, depth, largest):
        self.start = start
        self.end = end
        self.group = group
        self.slack = slack
        self.depth = depth
        self.largest = largest


# ----------------------------------------------------------------------------
# Report reader
# ----------------------------------------------------------------------------
def column_ends(header):
    return {name: header.index(name) + len(name) for name in COLUMNS}


def read_numbers(text, ends, where):
    values = {}
    for match in NUMBER.finditer(text):
        column = min(ends, key=lambda name: abs(ends[name] - match.end()))
        if abs(ends[column] - match.end()) > 3 or column in values:
            raise ReportError(f"{where}: number {match.group()} fits no column")
        values[column] = float(match.group())
    return values


def read_path(lines, index, report, path_type):
    """Read one path from its Startpoint line, return it and the next index."""
    names = {}
    group = None
    kind = None
    while index < len(lines) and not HEADER.match(lines[index]):
        line = lines[index]
        where = f"{report}:{index + 1}"
        name = NAME_LINE.match(line)
        if name:
            names[name.group("key")] = name.group("name")
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip() and not line.strip().startswith("("):
            raise ReportError(f"{where}: unexpected line in a path heading: {line.strip()}")
        index += 1

    first = index + 1
    if index >= len(lines):
        raise ReportError(f"{report}:{first}: path heading without a path table")
    if len(names) != 2 or group is None:
        raise ReportError(f"{report}:{first}: path heading lacks its startpoint, endpoint or group")
    if kind != path_type:
        raise ReportError(f"{report}:{first}: path type {kind}, expected {path_type}")
    start = names["Startpoint"]
    end = names["Endpoint"]
    ends = column_ends(lines[index])
    if index + 1 >= len(lines) or not RULE_LINE.match(lines[index + 1]) or not lines[index + 1].strip():
        raise ReportError(f"{report}:{first + 1}: no rule under the path table heading")
    index += 2

    # Arrival lines
    entries = []
    arrival = None
    while index < len(lines):
        line = lines[index]
        where = f"{report}:{index + 1}"
        index += 1
        pin = PIN_LINE.match(line)
        label = LABEL_LINE.match(line)
        if pin:
            values = read_numbers(pin.group("numbers"), ends, where)
            if "Delay" not in values or "Time" not in values:
                raise ReportError(f"{where}: pin line without delay or time")
            entries.append((where, pin.group("pin"), pin.group("cell"), values))
        elif label and label.group("label") == "data arrival time":
            arrival = read_numbers(label.group("numbers"), ends, where).get("Time")
            break
        elif label:
            values = read_numbers(label.group("numbers"), ends, where)
            entries.append((where, None, label.group("label"), values))
        else:
            raise ReportError(f"{where}: cannot read arrival line: {line.strip()}")
    if arrival is None:
        raise ReportError(f"{report}:{index}: path from {start} to {end} ends before its arrival time")

    # Required time and slack
    required = None
    slack = None
    while index < len(lines):
        line = lines[index]
        index += 1
        match = SLACK_LINE.match(line)
        label = LABEL_LINE.match(line)
        if match:
            slack = float(match.group("slack"))
            break
        if label and label.group("label") == "data required time":
            required = read_numbers(label.group("numbers"), ends, f"{report}:{index}").get("Time")
        elif not (label or PIN_LINE.match(line) or RULE_LINE.match(line)):
            raise ReportError(f"{report}:{index}: cannot read required line: {line.strip()}")
    if slack is None or required is None:
        raise ReportError(f"{report}:{index}: path from {start} to {end} ends before its slack line")
    sign = 1.0 if path_type == "max" else -1.0
    if abs(sign * (required - arrival) - slack) > ROUNDING:
        raise ReportError(f"{report}:{index}: slack {slack} does not match required {required} and arrival {arrival}")

    # Data path from the startpoint pin, after the launch clock network
    starts = [position for position, entry in enumerate(entries)
              if entry[1] is not None and (entry[1] == start or entry[1].startswith(start + "/"))]
    if not starts:
        raise ReportError(f"{report}:{first}: no pin of startpoint {start} in the path")
    data = entries[starts[0]:]
    for previous, entry in zip(data, data[1:]):
        if "Delay" not in entry[3] or "Time" not in entry[3]:
            raise ReportError(f"{entry[0]}: data path line without delay or time")
        if abs(previous[3]["Time"] + entry[3]["Delay"] - entry[3]["Time"]) > ROUNDING:
            raise ReportError(f"{entry[0]}: time does not add up from the line before")
    if abs(data[-1][3]["Time"] - arrival) > ROUNDING:
        raise ReportError(f"{report}:{index}: arrival {arrival} is not the last pin's time")

    stages = [entry for entry in data
              if entry[1] is not None and "Fanout" in entry[3] and entry[2] not in PORT_CELLS]
    largest = max(stages, key=lambda entry: entry[3]["Delay"], default=None)
    if largest is not None:
        largest = (largest[1].rsplit("/", 1)[0], largest[2], largest[3]["Delay"])
    return TimingPath(start, end, group, slack, len(stages), largest), index


def read_report(report, path_type):
    if not report.is_file():
        raise ReportError(f"{report}: no such report")
    lines = report.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            path, index = read_path(lines, index, report, path_type)
            paths.append(path)
        elif line.strip():
            raise ReportError(f"{report}:{index + 1}: unexpected line between paths: {line.strip()}")
        else:
            index += 1
    if not paths:
        raise ReportError(f"{report}: no path in the report")
    return paths


def worst(paths):
    chosen = []
    seen = set()
    for path in sorted(paths, key=lambda path: path.slack):
        if path.end not in seen:
            seen.add(path.end)
            chosen.append(path)
    return chosen[:WORST]


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------
def rows_of(paths):
    rows = []
    for path in paths:
        instance, cell, delay = path.largest or ("-", "-", None)
        rows.append((path.start, path.end, path.group, f"{path.slack:.4f}", str(path.depth),
                     instance, cell, "-" if delay is None else f"{delay:.4f}"))
    return rows


def aligned(row, widths):
    cells = [value.rjust(width) if column in RIGHT else value.ljust(width)
             for column, (value, width) in enumerate(zip(row, widths))]
    return "  ".join(cells).rstrip()


def main():
    parser = argparse.ArgumentParser(description="Write the worst setup and hold paths of one level's sign-off run.")
    parser.add_argument("run", help="sign-off run folder of one level, holding timing/MODE/CORNER/*.rpt")
    parser.add_argument("--out", required=True, help="excerpt to write")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    sections = []
    try:
        for mode in MODES:
            for check, corner, path_type in CHECKS:
                report = run / "timing" / mode / corner / f"{check}.rpt"
                sections.append((mode, check, corner, worst(read_report(report, path_type))))
    except ReportError as error:
        print(f"path_excerpt: FAIL, {error}", file=sys.stderr)
        return 1

    # One set of column widths for every section
    tables = [(f"{mode} mode, {check} at {corner}", rows_of(paths)) for mode, check, corner, paths in sections]
    every_row = [TITLES] + [row for _, rows in tables for row in rows]
    widths = [max(len(row[column]) for row in every_row) for column in range(len(TITLES))]
    rule = "-" * len(aligned(TITLES, widths))

    text = [f"Generated by scripts/path_excerpt.py from the sign-off run in {arguments.run}. Do not edit.",
            "",
            f"Each table lists the {WORST} worst paths of one mode and check to distinct endpoints, taken over",
            "every path group. Setup is read at the slow corner and hold at the fast one. Depth counts the",
            "cell stages of the data path, the launching register or macro included, and a stage delay",
            "includes the wire into the cell."]
    for title, rows in tables:
        text += ["", rule, title, rule, aligned(TITLES, widths)]
        text += [aligned(row, widths) for row in rows]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"path_excerpt: {arguments.out} from {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
