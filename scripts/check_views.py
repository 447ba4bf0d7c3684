#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : top's Liberty and LEF views read back
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_groups  # noqa: E402

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
BLOCKS = {"kfp_top": ("kfp_lane",), "kfp_lane": ()}
WRAPPER = "view_wrapper"
INSTANCE = "u_block"
TIMEOUT = 900
SHOWN = 8                 # problems printed of each run

# The view holds no derate on its setup and hold values, and the port budgets
# count from the reference pins' mean clock arrival, so at a port the view
# reads up to about 5% of the clock insertion delay and the port path away
# from the routed netlist. That scales with the tree and not with the
# period, so one limit serves both modes.
TOLERANCE = 0.160         # ns, 2% of the 8.0 ns core period

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
SPARES = spare_groups.Definition()
PROBLEM = re.compile(r"\b(Error|ERROR)\b|not found|unknown|cannot|^Warning", re.IGNORECASE)


class CheckError(Exception):
    pass


def read_list(path):
    if not path.is_file():
        raise CheckError(f"no kit list {path}")
    return path.read_text().split()


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
def netlist_ports(netlist, module):
    """Ports of a module, in declaration order: {name: (direction, msb, lsb)}."""
    if not netlist.is_file():
        raise CheckError(f"no netlist view {netlist}")
    text = netlist.read_text(errors="replace")
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise CheckError(f"{netlist}: no module {module}")
    header = [name.strip() for name in found.group(1).split(",")]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", found.group(2), re.M):
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            ports[name.strip()] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in header if name not in ports]
    if missing or not ports:
        raise CheckError(f"{netlist}: ports without a declaration: {' '.join(missing) or 'all'}")
    return {name: ports[name] for name in header}


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def write_wrapper(ports, level, path):
    lines = [f"module {WRAPPER} ({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {level} {INSTANCE} (\n{connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Constraints at the wrapper's ports
# ----------------------------------------------------------------------------
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{([^{}]+)\}\]")
INNER_QUERY = re.compile(r"\[(get_pins|get_cells|get_nets|all_registers)\b")
PORT_QUERY = r"\s+\[(?:get_ports|all_inputs|all_outputs)\b"


def sdc_commands(path):
    """Commands of an SDC with their first line numbers, continuations joined."""
    if not path.is_file():
        raise CheckError(f"no view SDC {path}")
    command, start = "", 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not command:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                yield number, line
                continue
        command += line
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        yield start, command
        command = ""
    if command:
        raise CheckError(f"{path}:{start}: unfinished command")


def references(path):
    return sorted({pin for _, command in sdc_commands(path) for pin in REFERENCE.findall(command)})


def wrapper_sdc(path, arrivals, out):
    """The view SDC with each reference pin replaced by its clock arrival.

    An input budget that counts from a pin inside the block starts that much
    later at the block's clock port, and an output budget ends that much
    later, so the arrival is added to an input delay and taken from an
    output delay.
    """
    lines = [f"# {out.name} : {path.name} at the ports of {WRAPPER}",
             "# Written by scripts/check_views.py. Reference pins are replaced by their",
             "# clock arrival in the routed netlist, midway between early and late."]
    for number, command in sdc_commands(path):
        if not command.strip() or command.lstrip().startswith("#"):
            lines.append(command)
            continue
        where = f"{path}:{number}"
        pins = REFERENCE.findall(command)
        if pins:
            head = command.split()[0]
            if head not in ("set_input_delay", "set_output_delay") or len(pins) != 1:
                raise CheckError(f"{where}: cannot move this reference pin to the wrapper: {command.strip()}")
            if pins[0] not in arrivals:
                raise CheckError(f"{where}: no clock arrival for {pins[0]}")
            command = REFERENCE.sub("", command)
            values = re.findall(rf"(?<=\s)({NUMBER})(?={PORT_QUERY})", command)
            if len(values) != 1:
                raise CheckError(f"{where}: cannot find the delay value in: {command.strip()}")
            shift = arrivals[pins[0]] if head == "set_input_delay" else -arrivals[pins[0]]
            value = float(values[0]) + shift
            command = re.sub(rf"(?<=\s){re.escape(values[0])}(?={PORT_QUERY})", f"{value:.6f}", command, count=1)
        if INNER_QUERY.search(command):
            raise CheckError(f"{where}: names an object inside the block, which the wrapper cannot see: "
                             f"{command.strip()}")
        lines.append(command)
    out.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def timer(log, environment):
    script = Path(__file__).with_name("check_views_timing.tcl")
    try:
        with log.open("w") as stream:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"{log.name}: the timer ran past {TIMEOUT} s"]
    except OSError as error:
        return [f"{log.name}: cannot start the timer: {error}"]
    return [f"{log.name}: the timer ended with status {status}"] if status else []


def read_timing(log):
    """Figures of one timing session, and whatever keeps them from counting."""
    figures = {"periods": {}, "references": {}, "ports": {}, "min_period": {}, "internal": {}}
    problems = []
    if not log.is_file():
        return figures, [f"no log {log}"]
    lines = log.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        try:
            if text.startswith("CHECK period "):
                figures["periods"][words[2]] = float(words[3])
            elif text.startswith("CHECK reference "):
                figures["references"][words[2]] = (float(words[3]) + float(words[4])) / 2
            elif text.startswith("CHECK port "):
                if len(words) != 12:
                    raise ValueError
                figures["ports"][words[2]] = {"direction": words[3]}
                for side, first in (("setup", 4), ("hold", 8)):
                    slack, clock, kind, end = words[first:first + 4]
                    figures["ports"][words[2]][side] = None if slack == "none" else (float(slack), clock, kind, end)
            elif text.startswith("CHECK min_period "):
                clock, slack = words[2], float(words[4])
                figures["min_period"][clock] = min(slack, figures["min_period"].get(clock, slack))
            elif text.startswith("CHECK internal "):
                clock, slack = words[2], float(words[3])
                figures["internal"][clock] = min(slack, figures["internal"].get(clock, slack))
            elif re.fullmatch(r"Found \d+ (partially )?unannotated drivers\.", text):
                # The driver pins follow, one a line. The spare cells' outputs are
                # open by design and drive no net, so only others count.
                pins = []
                for following in lines[number:]:
                    if not re.fullmatch(r"\s+\S+/\S+", following):
                        break
                    pins.append(following.strip())
                if len(pins) != int(words[1]):
                    problems.append(f"{log.name}:{number}: {text}, {len(pins)} driver pins listed")
                others = [pin for pin in pins if not SPARES.pattern.match(pin.split("/")[0])]
                if others:
                    problems.append(f"{log.name}:{number}: {len(others)} drivers without parasitics besides the "
                                    f"spare cells' open outputs, such as {', '.join(others[:5])}")

            elif text.startswith("CHECK ") and text != "CHECK end":
                raise ValueError
        except (IndexError, ValueError):
            problems.append(f"{log.name}:{number}: cannot read: {text}")
        if PROBLEM.search(text) and not text.startswith("CHECK"):
            problems.append(f"{log.name}:{number}: {text}")
    if "CHECK end" not in (line.strip() for line in lines):
        problems.append(f"{log.name}: the run did not finish")
    if not figures["periods"]:
        problems.append(f"{log.name}: no clock")
    if not figures["ports"]:
        problems.append(f"{log.name}: no port figures")
    return figures, problems


def timing_run(arguments, corner, mode):
    """Routed netlist and its SPEF, then the wrapper on the Liberty view."""
    build, level = Path(arguments.build), arguments.level
    kit, views = build / "kit", level_folder(arguments) / "views"
    folder = Path(arguments.out) / f"{corner}_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    sdc = views / f"{level}.{mode}.sdc"
    liberty = Path(arguments.liberty.format(corner=corner)) if arguments.liberty else views / f"{level}_{corner}.lib"
    cells = read_list(kit / f"cell_lib_{corner}.list")
    libs = cells + read_list(kit / f"{level}.macro_lib_{corner}.list")
    libs += [str(build / block / "views" / f"{block}_{corner}.lib") for block in BLOCKS[level]]
    missing = [str(path) for path in [sdc, liberty, views / f"{level}.v", views / f"{level}.spef", *map(Path, libs)]
               if not path.is_file()]
    if missing:
        return {}, {}, [f"no file {path}" for path in missing]

    routed_log = folder / "routed.log"
    problems = timer(routed_log, {
        "CHECK_LIBS": " ".join(libs), "CHECK_NETLIST": str(views / f"{level}.v"), "CHECK_DESIGN": level,
        "CHECK_SDC": str(sdc), "CHECK_SPEF": str(views / f"{level}.spef"),
        "CHECK_REFERENCES": " ".join(references(sdc))})
    routed, found = read_timing(routed_log)
    problems += found
    if problems:
        return routed, {}, problems

    wrapper_log = folder / "wrapper.log"
    wrapper_sdc(sdc, routed["references"], folder / "wrapper.sdc")
    problems = timer(wrapper_log, {
        "CHECK_LIBS": " ".join(cells + [str(liberty)]), "CHECK_NETLIST": str(Path(arguments.out) / "wrapper.v"),
        "CHECK_DESIGN": WRAPPER, "CHECK_SDC": str(folder / "wrapper.sdc"), "CHECK_SPEF": "",
        "CHECK_REFERENCES": ""})
    wrapper, found = read_timing(wrapper_log)
    return routed, wrapper, problems + found


def compare_timing(routed, wrapper):
    """Rows of the table, notes that do not fail, and problems that do."""
    rows, notes, problems = [], [], []
    worst, view_only = {}, []
    largest = None
    for name, figures in routed["ports"].items():
        view = wrapper["ports"].get(name)
        if view is None:
            problems.append(f"{name}: no such port at the wrapper")
            continue
        for side in ("setup", "hold"):
            ours, theirs = view[side], figures[side]
            if ours is None and theirs is None:
                continue
            if ours is None:
                problems.append(f"{name}: {side} slack {theirs[0]:.3f} ns in the routed netlist ({theirs[3]}), "
                                f"and no {side} path in the view")
                continue
            if theirs is None:
                view_only.append((ours[0], name, side))
                if ours[0] < 0:
                    problems.append(f"{name}: {side} slack {ours[0]:.3f} ns in the view, and no {side} path in the "
                                    f"routed netlist")
                continue
            difference = ours[0] - theirs[0]
            if theirs[2] == "delay":
                # A bound that ignores clock latency is no check that a timing
                # view can hold, so it is listed and not compared.
                notes.append(f"{name} {side} bounded by set_max_delay: {theirs[0]:.3f} ns routed, "
                             f"{ours[0]:.3f} ns in the view ({difference:+.3f})")
                if ours[0] < 0 <= theirs[0]:
                    problems.append(f"{name}: {side} slack {ours[0]:.3f} ns in the view against {theirs[0]:.3f} ns")
                continue
            if ours[1] != theirs[1]:
                problems.append(f"{name}: {side} ends on clock {ours[1]} in the view and {theirs[1]} in the routed "
                                f"netlist")
            if abs(difference) > TOLERANCE:
                problems.append(f"{name}: {side} slack {ours[0]:.3f} ns in the view lies {difference:+.3f} ns from "
                                f"the routed {theirs[0]:.3f} ns ({theirs[3]})")
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, name, side)
            key = (theirs[1], side)
            if key not in worst or theirs[0] < worst[key][0]:
                worst[key] = (theirs[0], ours[0])
    for clock in sorted({clock for clock, _ in worst}):
        for side in ("setup", "hold"):
            if (clock, side) in worst:
                theirs, ours = worst[clock, side]
                rows.append((f"ports {side} {clock}", theirs, ours))
    if largest:
        notes.insert(0, f"largest port difference {largest[0]:+.3f} ns, {largest[2]} of {largest[1]}")
    if view_only:
        slack, name, side = min(view_only)
        notes.append(f"{len(view_only)} port checks timed only in the view, worst {slack:.3f} ns ({side} of {name})")

    # Clock pins: the view's minimum period stands for the setup paths
    # inside the block.
    for clock in sorted(routed["periods"]):
        inside = [value for value in (routed["internal"].get(clock), routed["min_period"].get(clock))
                  if value is not None]
        ours = wrapper["min_period"].get(clock)
        if not inside and ours is None:
            continue
        theirs = min(inside) if inside else None
        if theirs is None or ours is None:
            problems.append(f"clock {clock}: setup inside the block "
                            + (f"{theirs:.3f} ns routed and no minimum period in the view" if ours is None
                               else f"{ours:.3f} ns in the view and no register path in the routed netlist"))
            rows.append((f"min period {clock}", theirs, ours))
            continue
        rows.append((f"min period {clock}", theirs, ours))
        if abs(ours - theirs) > TOLERANCE:
            problems.append(f"clock {clock}: setup inside the block {ours:.3f} ns in the view lies "
                            f"{ours - theirs:+.3f} ns from the routed {theirs:.3f} ns")
    return rows, notes, problems


# ----------------------------------------------------------------------------
# Abstract sessions
# ----------------------------------------------------------------------------
# Warnings that the abstract sessions give by design: the wrapper chip
# reads no timing view, and its core corner is snapped to the site grid.
EXPECTED_WARNINGS = ("ORD-2011", "IFP-0028")


def layout_tool(log, environment):
    script = Path(__file__).with_name("check_views_abstract.tcl")
    try:
        with log.open("w") as stream:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"{log.name}: OpenROAD ran past {TIMEOUT} s"]
    except OSError as error:
        return [f"{log.name}: cannot start OpenROAD: {error}"]
    return [f"{log.name}: OpenROAD ended with status {status}"] if status else []


def read_abstract(log):
    facts = {"pins": {}, "used": {}, "obstructions": {}, "terminals": {}, "supplies": {}}
    problems = []
    if not log.is_file():
        return facts, [f"no log {log}"]
    lines = log.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        try:
            if text.startswith("CHECK units "):
                facts["units"] = int(words[2])
            elif text.startswith(("CHECK die ", "CHECK placed ")):
                facts[words[1]] = tuple(map(int, words[2:]))
            elif text.startswith("CHECK size "):
                facts["size"] = (int(words[2]), int(words[3]))
                facts["class"] = words[4]
            elif text.startswith("CHECK pin "):
                name, signal, direction, layer = words[2:6]
                pin = facts["pins"].setdefault(name, {"use": signal, "direction": direction, "shapes": set()})
                if layer != "-":
                    pin["shapes"].add((layer, *map(int, words[6:10])))
            elif text.startswith("CHECK used "):
                facts["used"][words[2]] = tuple(map(int, words[3:7]))
            elif text.startswith("CHECK obstruction "):
                facts["obstructions"].setdefault(words[2], []).append(tuple(map(int, words[3:7])))
            elif text.startswith("CHECK terminal "):
                facts["terminals"][words[2]] = tuple(map(int, words[3:7]))
            elif text.startswith("CHECK supply "):
                facts["supplies"][words[2]] = words[3]
            elif text.startswith("CHECK ") and text != "CHECK end":
                raise ValueError
        except (IndexError, ValueError):
            problems.append(f"{log.name}:{number}: cannot read: {text}")
        if re.search(r"\[(ERROR|WARNING) |^Error|^Warning", text) and not any(code in text for code in EXPECTED_WARNINGS):
            problems.append(f"{log.name}:{number}: {text}")
    if "CHECK end" not in (line.strip() for line in lines):
        problems.append(f"{log.name}: the run did not finish")
    return facts, problems


def edges_of(box, width, height):
    x0, y0, x1, y1 = box
    return {edge for edge, touches in (("west", x0 == 0), ("south", y0 == 0), ("east", x1 == width),
                                       ("north", y1 == height)) if touches}


def covered(box, rectangles):
    """Whether the union of the rectangles covers the box."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x0, x1, *(r[0] for r in clipped), *(r[2] for r in clipped)})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                return False
            reach = max(reach, top)
        if reach < y1:
            return False
    return True


def compare_abstract(routed, view, bits):
    rows, notes, problems = [], [], []
    unit = routed.get("units", 1000)
    microns = lambda value: f"{value / unit:.2f}"
    if "die" not in routed or "size" not in view:
        return rows, notes, ["no die area or no macro size"]
    x0, y0, x1, y1 = routed["die"]
    width, height = x1 - x0, y1 - y0
    rows.append(("size (um)", f"{microns(width)} x {microns(height)}",
                 f"{microns(view['size'][0])} x {microns(view['size'][1])}"))
    if view["size"] != (width, height):
        problems.append(f"the abstract is {microns(view['size'][0])} by {microns(view['size'][1])} um, "
                        f"the routed die {microns(width)} by {microns(height)} um")
    if view.get("class") != "BLOCK":
        problems.append(f"the abstract's class is {view.get('class')}, not BLOCK")

    # Signal pins against the netlist view and the routed DEF
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signals = {name for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(bits) - signals):
        problems.append(f"no pin {name} in the abstract")
    for name in sorted(signals - set(bits)):
        problems.append(f"pin {name} of the abstract is no port of the netlist view")
    placed = view.get("placed")
    on_edge = 0
    for name in sorted(set(bits) & signals):
        pin = view["pins"][name]
        if pin["direction"] != directions[bits[name]]:
            problems.append(f"pin {name} is {pin['direction']} in the abstract and {bits[name]} in the netlist view")
        def_pin = routed["pins"].get(name)
        if def_pin is None:
            problems.append(f"port {name} has no pin in the routed DEF")
            continue
        def_shapes = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in def_pin["shapes"]}
        def_edges = set().union(*(edges_of(shape[1:], width, height) for shape in def_shapes)) if def_shapes else set()
        lef_edges = set().union(*(edges_of(shape[1:], width, height) for shape in pin["shapes"])) if pin["shapes"] else set()
        if not def_edges:
            problems.append(f"port {name} lies on no die edge in the routed DEF")
        elif not def_edges <= lef_edges:
            problems.append(f"pin {name} lies off the {' and '.join(sorted(def_edges - lef_edges))} edge, "
                            f"where the routed DEF has it")
            continue
        elif pin["shapes"] != def_shapes:
            problems.append(f"pin {name} differs from the routed DEF: {sorted(pin['shapes'])} "
                            f"against {sorted(def_shapes)}")
            continue
        terminal = view["terminals"].get(name)
        if not placed or not terminal:
            problems.append(f"no terminal {name} on the placed block")
            continue
        local = (terminal[0] - placed[0], terminal[1] - placed[1], terminal[2] - placed[0], terminal[3] - placed[1])
        if not def_edges <= edges_of(local, width, height):
            problems.append(f"terminal {name} of the placed block is off its {' and '.join(sorted(def_edges))} edge")
            continue
        on_edge += 1
    rows.append(("signal pins", str(len(set(bits))), str(len(signals))))
    rows.append(("pins as in the DEF", str(len(set(bits))), str(on_edge)))

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = view["pins"].get(name)
        def_pin = routed["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            problems.append(f"no {use} pin {name} with shapes in the abstract")
            continue
        if def_pin is not None:
            def_shapes = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in def_pin["shapes"]}
            if def_shapes != pin["shapes"]:
                problems.append(f"supply pin {name} has {len(pin['shapes'])} shapes, the routed DEF {len(def_shapes)}, "
                                f"or their places differ")
        if view["supplies"].get(name) != name:
            problems.append(f"supply pin {name} is not joined to net {name} in the wrapper chip")
        rows.append((f"supply {name} shapes", str(len(def_pin["shapes"]) if def_pin else "-"), str(len(pin["shapes"]))))

    # Obstructions over everything the block draws
    for layer, extent in sorted(routed["used"].items()):
        local = (extent[0] - x0, extent[1] - y0, extent[2] - x0, extent[3] - y0)
        obstructions = view["obstructions"].get(layer, [])
        if not obstructions:
            problems.append(f"no obstruction on {layer}, which the block uses")
        elif not covered(local, obstructions):
            problems.append(f"the obstructions on {layer} leave part of what the block draws there "
                            f"({', '.join(map(microns, local))} um) uncovered")
    rows.append(("layers used, obstructed", str(len(routed["used"])),
                 str(len([layer for layer in routed["used"] if layer in view["obstructions"]]))))
    notes.append(f"layers that the block uses: {' '.join(sorted(routed['used']))}")
    return rows, notes, problems


def abstract_run(arguments, bits):
    build, level = Path(arguments.build), arguments.level
    kit = build / "kit"
    out = Path(arguments.out) / "abstract"
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(arguments.lef) if arguments.lef else level_folder(arguments) / "views" / f"{level}.lef"
    block_lefs = [str(build / block / "views" / f"{block}.lef") for block in BLOCKS[level]]
    technology = read_list(kit / "tech_lef.list") + read_list(kit / "cell_lef.list")
    routed_lefs = technology + read_list(kit / f"{level}.macro_lef.list") + block_lefs
    definition = level_folder(arguments) / "final.def"
    missing = [path for path in [lef, definition, *map(Path, routed_lefs)] if not path.is_file()]
    if missing:
        return [], [], [f"no file {path}" for path in missing]
    problems = layout_tool(out / "routed.log", {"CHECK_SIDE": "routed", "CHECK_LEFS": " ".join(routed_lefs),
                                                 "CHECK_DEF": str(definition)})
    routed, found = read_abstract(out / "routed.log")
    problems += found
    problems += layout_tool(out / "wrapper.log", {
        "CHECK_SIDE": "wrapper", "CHECK_LEFS": " ".join(technology + [str(lef)]), "CHECK_LEVEL": level,
        "CHECK_NETLIST": str(Path(arguments.out) / "wrapper.v"), "CHECK_DESIGN": WRAPPER,
        "CHECK_INSTANCE": INSTANCE, "CHECK_SITE": arguments.site})
    view, found = read_abstract(out / "wrapper.log")
    problems += found
    rows, notes, found = compare_abstract(routed, view, bits)
    return rows, notes, problems + found


# ----------------------------------------------------------------------------
# Same build
# ----------------------------------------------------------------------------
def level_folder(arguments):
    return Path(arguments.folder) if arguments.folder else Path(arguments.build) / arguments.level


def same_build(folder, level):
    """The views were written from the final database that lies beside them."""
    stamp = folder / "views.stamp"
    database = folder / "final.odb"
    if not stamp.is_file() or not database.is_file():
        return [f"no {stamp} or no {database}"]
    recorded = [line.split()[0] for line in stamp.read_text().splitlines()
                if line.endswith(f"/{folder.name}/final.odb")]
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    if recorded != [digest]:
        return [f"the views of {level} were not written from its present final database"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Read a level's Liberty views and LEF abstract back in fresh "
                                                 "sessions and hold them to the routed netlist and DEF.")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/views and kit")
    parser.add_argument("--level", default="kfp_top", choices=sorted(BLOCKS))
    parser.add_argument("--folder", help="the level's build folder with views, final.def and final.odb, "
                                         "instead of BUILD/LEVEL")
    parser.add_argument("--out", required=True, help="folder for the sessions' inputs and logs")
    parser.add_argument("--liberty", help="Liberty view to read instead, with {corner} in its name")
    parser.add_argument("--lef", help="abstract to read instead")
    parser.add_argument("--parts", nargs="+", default=("timing", "abstract"), choices=("timing", "abstract"))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.monotonic()
    level, folder = arguments.level, level_folder(arguments)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    print(f"check_views: {level} views in {folder / 'views'} against its routed netlist and DEF")
    problems = same_build(folder, level)
    try:
        ports = netlist_ports(folder / "views" / f"{level}.v", level)
        write_wrapper(ports, level, out / "wrapper.v")
    except (CheckError, OSError) as error:
        problems, ports = problems + [str(error)], None
    for problem in problems:
        print(f"  FAIL {problem}")
    failed |= bool(problems)
    if ports is None:
        print("check_views: FAIL")
        return 1

    if "timing" in arguments.parts:
        runs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]

        def one(key):
            try:
                return timing_run(arguments, *key)
            except CheckError as error:
                return {}, {}, [str(error)]

        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            results = list(pool.map(one, runs))
        print(f"  Liberty view at the wrapper's ports against the routed netlist and SPEF, worst slack in ns, "
              f"limit {TOLERANCE:.3f}")
        print(f"  {'corner':<6} {'mode':<6} {'figure':<22} {'routed':>9} {'view':>9} {'diff':>7}  verdict")
        notes = []
        for (corner, mode), (routed, wrapper, problems) in zip(runs, results):
            rows = []
            if not problems:
                rows, found_notes, problems = compare_timing(routed, wrapper)
                notes += [f"{corner} {mode}: {note}" for note in found_notes]
            verdict = "FAIL" if problems else "PASS"
            for figure, theirs, ours in rows or [("-", None, None)]:
                difference = ours - theirs if ours is not None and theirs is not None else None
                print(f"  {corner:<6} {mode:<6} {figure:<22} "
                      + " ".join(f"{value:>{width}.3f}" if value is not None else f"{'-':>{width}}"
                                 for value, width in ((theirs, 9), (ours, 9), (difference, 7)))
                      + f"  {verdict}")
            notes += [f"{corner} {mode}: FAIL {problem}" for problem in problems[:SHOWN]]
            if len(problems) > SHOWN:
                notes.append(f"{corner} {mode}: FAIL {len(problems) - SHOWN} more, in {out / f'{corner}_{mode}'}")
            failed |= bool(problems)
        for note in notes:
            print(f"  {note}")

    if "abstract" in arguments.parts:
        try:
            rows, notes, problems = abstract_run(arguments, port_bits(ports))
        except CheckError as error:
            rows, notes, problems = [], [], [str(error)]
        print("  LEF abstract in a wrapper chip against the routed DEF")
        print(f"  {'figure':<24} {'routed':>18} {'abstract':>18}")
        for figure, theirs, ours in rows:
            print(f"  {figure:<24} {theirs:>18} {ours:>18}")
        for note in notes:
            print(f"  {note}")
        for problem in problems[:3 * SHOWN]:
            print(f"  FAIL {problem}")
        if len(problems) > 3 * SHOWN:
            print(f"  FAIL {len(problems) - 3 * SHOWN} more")
        failed |= bool(problems)

    print(f"check_views: {'FAIL' if failed else 'PASS'} in {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
