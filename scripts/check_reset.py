#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset.py : no unknown output after both resets
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

RESET_NS = 80.0              # minimum length of rst_n and hresetn

LINES = {
    "ASSERT": re.compile(r"RESET ASSERT (\d+\.\d)"),
    "RELEASE": re.compile(r"RESET RELEASE (\d+\.\d)"),
    "UNKNOWN": re.compile(r"RESET UNKNOWN (\d+\.\d) (\S+) ([01xz]+)"),
    "END": re.compile(r"RESET END (\d+\.\d) samples (\d+) unknown (\d+)"),
}


def judge(log, status, label):
    """Reads the harness's lines from a simulation log. Every line that the
    harness wrote must parse, and the run must have ended by itself."""
    failures = []
    if not log.is_file():
        return [f"no simulation log {log}"]
    if status is not None:
        if not status.is_file():
            return [f"no exit status {status}"]
        code = status.read_text().strip()
        if code != "0":
            failures.append(f"the simulator ended with status {code}"
                            + (" (time-out)" if code == "124" else ""))

    seen = {}
    unknown = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.startswith("RESET"):
            kind = line.split()[1] if len(line.split()) > 1 else ""
            found = LINES.get(kind, re.compile("$^")).fullmatch(line.strip())
            if not found:
                failures.append(f"{log}:{number}: cannot read {line.strip()!r}")
            elif kind == "UNKNOWN":
                unknown.append(found.groups())
            else:
                seen[kind] = found.groups()
        elif re.match(r"\s*(error|fatal)\b", line, re.I) or re.search(r"assertion failed", line, re.I):
            failures.append(f"{log}:{number}: {line.strip()}")

    for kind in ("ASSERT", "RELEASE", "END"):
        if kind not in seen:
            failures.append(f"no RESET {kind} line (crash or time-out)")
    if "ASSERT" in seen and "RELEASE" in seen:
        length = float(seen["RELEASE"][0]) - float(seen["ASSERT"][0])
        if abs(length - RESET_NS) > 0.05:
            failures.append(f"resets held for {length:.1f} ns, not {RESET_NS:g}")
    if "END" in seen:
        samples, count = int(seen["END"][1]), int(seen["END"][2])
        if samples == 0:
            failures.append("no output was sampled")
        if count != len(unknown):
            failures.append(f"the harness counted {count} unknown outputs and printed {len(unknown)}")
    for time, name, value in unknown:
        bits = [str(index) for index, bit in enumerate(reversed(value)) if bit in "xz"]
        where = f" (bit {', '.join(reversed(bits))})" if len(value.lstrip("0")) > 1 else ""
        failures.append(f"{name}{where} is unknown at {time} ns, after the release at "
                        f"{seen.get('RELEASE', ['?'])[0]} ns")

    print(f"{label}: {'FAIL' if failures else 'PASS'}"
          + (f", {seen['END'][1]} samples after the release" if "END" in seen else ""))
    for failure in failures:
        print(f"  FAIL {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state reset run of kfp_top.")
    parser.add_argument("--log", required=True, action="append", help="simulation log, once a run")
    parser.add_argument("--status", action="append", help="file with the simulator's exit status, once a run")
    parser.add_argument("--label", action="append", help="name of each run")
    arguments = parser.parse_args()

    logs = arguments.log
    statuses = arguments.status or [None] * len(logs)
    labels = arguments.label or logs
    if len(statuses) != len(logs) or len(labels) != len(logs):
        parser.error("give --status and --label once for each --log")
    failed = 0
    for log, status, label in zip(logs, statuses, labels):
        failed += bool(judge(Path(log), Path(status) if status else None, label))
    print(f"check_reset: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
