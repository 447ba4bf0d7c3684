#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_job.py : eqcheck job for a layout netlist against RTL
# ----------------------------------------------------------------------------
import argparse
import re
import shutil
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    """Turn the named outputs of the top module into inner wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def listed(files):
    paths = []
    for name in files:
        paths += [line.strip() for line in Path(name).read_text().splitlines() if line.strip()]
    return paths


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job and its inputs for a netlist against the RTL reference or another netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist written by synthesis or the layout")
    golden = parser.add_mutually_exclusive_group(required=True)
    golden.add_argument("--reference", help="reference written from the RTL, inside OUT/in")
    golden.add_argument("--golden-netlist", help="earlier netlist of the same level, taken as the golden")
    parser.add_argument("--boxes", help="ports of the black boxes, where the golden is a netlist")
    parser.add_argument("--hints", help="folder of synthesis stages")
    parser.add_argument("--findings", help="findings that the reference writer gave")
    parser.add_argument("--libs", nargs="+", required=True, help="files that list the Liberty views")
    parser.add_argument("--remove-port", action="append", default=[], help="output that the reference lacks")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--reset", action="append", default=[], help="reset input and its active value, NAME=0|1")
    parser.add_argument("--reset-cycles", type=int, default=2, help="clock ticks for which the reset is held")
    parser.add_argument("--clock", action="append", default=["clk"])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--out", required=True, help="working folder; inputs go one level below it")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Golden and boxes
    if arguments.reference:
        reference = Path(arguments.reference).resolve()
        if reference.parent != inputs:
            sys.exit(f"eqcheck_job: the reference must lie in {inputs}")
        golden = reference.name
        boxes = reference.with_name(reference.name + ".boxes")
    else:
        golden = "golden.v"
        text = drop_ports(Path(arguments.golden_netlist).read_text(), arguments.top, arguments.remove_port)
        (inputs / golden).write_text(text)
        boxes = inputs / "golden.v.boxes"
        if arguments.boxes:
            shutil.copyfile(arguments.boxes, boxes)

    netlist = drop_ports(Path(arguments.netlist).read_text(), arguments.top, arguments.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    hints = []
    if arguments.hints:
        shutil.copytree(arguments.hints, inputs / "hints", dirs_exist_ok=True)
        hints = ["in/hints"]

    def levels(entries, kind):
        held = {}
        for entry in entries:
            name, _, value = entry.partition("=")
            if value not in ("0", "1"):
                sys.exit(f"eqcheck_job: {kind} {entry} is not NAME=0 or NAME=1")
            held[name] = value
        return held

    constants = levels(arguments.constant, "constant")
    resets = levels(arguments.reset, "reset")

    # An x, an undriven net or a case without a default in the RTL lets the
    # netlist take any value there, so the reference's x is then a don't care
    # and the findings behind it are shown.
    golden_x = "free"
    if arguments.findings and arguments.reference:
        unknown = [line for line in Path(arguments.findings).read_text().splitlines()
                   if line.split(" ", 1)[0] in ("x", "z", "undriven", "full_case", "parallel_case")]
        if unknown:
            golden_x = "dont_care"
            for line in unknown:
                print(f"eqcheck_job: reference finding, so golden_x is dont_care: {line}")

    libraries = [str(Path(path).resolve()) for path in listed(arguments.libs)]
    design1 = ["in/" + golden] + (["in/" + boxes.name] if boxes.exists() else [])
    design2 = ["in/netlist.v"] + (["in/" + boxes.name] if boxes.exists() else [])

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {quoted(design1)}",
        f"  - {quoted(design2)}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
    ]
    if arguments.reference:
        lines += [f"golden_x: {golden_x}", "coarse_cells: true"]

    # With a second clock the control rule gives no answer (control-hazard),
    # so it is turned off. Pulses on clocks and clears then go unseen, and the
    # crossings are left to sign-off's crossing check.
    clocks = sorted(set(arguments.clock))
    lines.append(f"clock: {quoted(clocks)}")
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {out / 'job.yaml'}")


if __name__ == "__main__":
    main()
