#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed levels against the floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

import spare_groups

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.70          # standard cells over the free core, each level
UTILIZATION_BAND = 0.03     # allowed either side of it after placement
REGION_LIMIT = 0.78         # any one region of a level
CHANNEL_LIMIT = 25.0        # plain channel between the lanes of one side, um
PORT_SPAN = 150.0           # lane ports next to the channel, um
CLOCK_GATE_REACH = 30.0     # lane clock gate to its clock port, um
PINS_FACE_ROOM = 100.0      # free room in front of a macro's pin edge, um
CHAIN_BALANCE = 1.05        # longest over shortest chain of one clock domain
STRIP_TRACKS_PER_PORT = 2.0 # usable upright tracks past bank 1, per lane port
RESET_REACH = 40.0          # reset branch buffer to its lane's rst_n pin, um
RESET_FANOUT = 8            # loads on one reset branch net

LEVELS = {
    "kfp_lane": {"max_layer": "Metal5", "supply_layer": "TopMetal1", "chains": 4},
    "kfp_top": {"max_layer": "TopMetal2", "supply_layer": "TopMetal2", "chains": 5},
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# A routed DEF also holds fill, decap and antenna diodes, which carry no
# logic, and hold delay cells, which pass a signal on as a buffer does.
PHYSICAL_ONLY = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
RESET_BUFFER = re.compile(r"sg13g2_buf_")
FLOP = re.compile(r"sg13g2_s?df")

# DEF orientation: rotation in degrees counterclockwise, then a mirror
ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
           "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Class, size, symmetry and pin edges of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "symmetry": set(), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SYMMETRY":
                macro["symmetry"] = set(words[1:-1])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def read_directions(paths):
    """Preferred direction of every routing layer in the technology LEF."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            found = re.search(r"^\s*DIRECTION\s+(\S+)", body, re.M)
            if found:
                directions[name] = found.group(1)
    return directions


def read_adjustments(path):
    """Share of each layer that a block's route.tcl holds back from the global route."""
    text = Path(path).read_text()
    return {layer: float(value) for layer, value
            in re.findall(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", text, re.M)}


def read_def(path):
    """Die, tracks, components, pins, blockages, special-net layers and nets of a DEF."""
    text = Path(path).read_text(errors="replace")
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(), "nets": {}, "tracks": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / scale for value in die.groups())

    def section(name):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    for axis, start, count, step, names in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in names.split():
            design["tracks"].append({"axis": axis, "start": int(start) / scale, "count": int(count),
                                     "step": int(step) / scale, "layer": layer})

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        elif entry.strip():
            name = entry.split()[1] if len(entry.split()) > 1 else entry.strip()
            design["components"][name.replace("\\", "")] = {"master": entry.split()[2], "status": "UNPLACED"}

    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][found.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None}

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        numbers = [int(value) / scale for value in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
        design["blockages"].append({"soft": "SOFT" in entry, "rect": tuple(numbers[:4])})

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)

    for entry in section("NETS").split(";\n"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][found.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]

    # A DEF cut short or written in a form these patterns miss must not pass
    # as a small design.
    for name, parsed in (("COMPONENTS", design["components"]), ("NETS", design["nets"])):
        declared = re.search(r"^%s (\d+) ;" % name, text, re.M)
        if not declared or int(declared.group(1)) != len(parsed):
            raise ValueError(f"{path}: {name} declares {declared.group(1) if declared else 'nothing'}, "
                             f"{len(parsed)} read")
    return design


def read_settings(path):
    """The variables that a block's setup.tcl leaves, as tclsh computes them."""
    output = spare_groups.evaluate_tcl(path, (
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name] || $name in {env argv argc argv0 auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n"))
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def numbers(value):
    return [float(word) for word in value.split()]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def union_area(rects, clip):
    """Area of the union of rectangles inside the clip rectangle."""
    cx0, cy0, cx1, cy1 = clip
    boxes = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
        if x1 > x0 and y1 > y0:
            boxes.append((x0, y0, x1, y1))
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(macro):
    """Edge of the master (south, north, west or east) that holds its signal pins."""
    width, height = macro["size"]
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


# Where a vector of the master points once the instance is placed
TRANSFORMS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
DIRECTIONS = {"east": (1, 0), "north": (0, 1), "west": (-1, 0), "south": (0, -1)}


def placed_point(component, macros, x, y):
    """Where a point of the master lies once the instance is placed, since DEF
    gives the lower-left corner of the turned outline."""
    width, height = macros[component["master"]]["size"]
    turn = TRANSFORMS[component["orient"]]
    corners = [turn(cx, cy) for cx in (0.0, width) for cy in (0.0, height)]
    px, py = turn(x, y)
    return (component["x"] + px - min(cx for cx, cy in corners),
            component["y"] + py - min(cy for cx, cy in corners))


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def facing(edge, orient):
    """Where a master's edge faces once the instance is placed in the orientation."""
    vector = TRANSFORMS[orient](*DIRECTIONS[edge])
    return next(name for name, value in DIRECTIONS.items() if value == vector)


def room_in_front(box, direction, core, obstacles):
    """Free distance in front of one edge of a box, to the core edge or an obstacle."""
    x0, y0, x1, y1 = box
    limit = {"east": core[2] - x1, "west": x0 - core[0], "north": core[3] - y1, "south": y0 - core[1]}[direction]
    for other in obstacles:
        if other == box:
            continue
        if direction in ("east", "west") and other[1] < y1 and other[3] > y0:
            gap = other[0] - x1 if direction == "east" else x0 - other[2]
        elif direction in ("north", "south") and other[0] < x1 and other[2] > x0:
            gap = other[1] - y1 if direction == "north" else y0 - other[3]
        else:
            continue
        if gap >= 0:
            limit = min(limit, gap)
    return limit


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def net_map(design):
    return {connection: net for net, connections in design["nets"].items() for connection in connections}


def drivers(design, macros, net):
    """Output pins of components, and input ports, on a net."""
    found = []
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                found.append((inst, pin))
            continue
        master = macros.get(design["components"].get(inst, {}).get("master"), {})
        if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
            found.append((inst, pin))
    return found


def through_buffers(design, macros, net_of, net):
    """Components that a net reaches, looking through buffers and inverters."""
    components = design["components"]
    nets, reached = [net], set()
    while nets:
        for inst, pin in design["nets"].get(nets.pop(), []):
            if inst == "PIN" or inst in reached:
                continue
            reached.add(inst)
            master = components.get(inst, {}).get("master", "")
            if BUFFER.match(master):
                nets += [net_of[(inst, name)] for name, lef_pin in macros.get(master, {}).get("pins", {}).items()
                         if (inst, name) in net_of and lef_pin["use"] not in ("POWER", "GROUND")]
    return reached


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, level):
        self.level = level
        self.rows = []

    def check(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def print(self):
        print(f"{self.level}")
        for name, passed, detail in self.rows:
            print(f"  {'PASS' if passed else 'FAIL'}  {name:<28} {detail}")


def utilization(design, macros, core, blocked, regions, spares, report):
    """Standard-cell area over the free core, for the level and each region.
    Spare cells are standard cells and count like any other."""
    cells = []
    spare_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if (master and master["class"].startswith("CORE") and master["class"] not in PHYSICAL_ONLY
                and component["status"] != "UNPLACED"):
            width, height = master["size"]
            cells.append((component["x"] + width / 2, component["y"] + height / 2, width * height))
            spare_area += width * height if name in spares else 0.0

    def measure(box):
        free = (box[2] - box[0]) * (box[3] - box[1]) - union_area(blocked, box)
        used = sum(area for x, y, area in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
        return used, free

    used, free = measure(core)
    ratio = used / free if free > 0 else float("inf")
    report.check("utilization", abs(ratio - UTILIZATION) <= UTILIZATION_BAND,
                 f"{100 * ratio:.1f}%, {len(cells)} cells of {used:.0f} um2 in {free:.0f} um2 free, "
                 f"spares counted ({len(spares)} cells, {spare_area:.0f} um2), "
                 f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_BAND:.0f}")
    for name, box in regions:
        used, free = measure(box)
        ratio = used / free if free > 0 else float("inf")
        report.check(f"utilization {name}", ratio <= REGION_LIMIT,
                     f"{100 * ratio:.1f}% of {free:.0f} um2 free, at most {100 * REGION_LIMIT:.0f}")


def spare_cells(design, macros, definition, groups, regions, report):
    """Spare groups complete, fixed, tied and each inside one logic region,
    every region with a group, and every logic cell near one."""
    components = design["components"]
    spares = spare_groups.names(groups)
    boxes = {name: placed_box(components[name], macros) for name in spares
             if components[name]["status"] != "UNPLACED" and components[name]["master"] in macros}
    spare_groups.place(groups, boxes, regions)

    # Groups by region
    counts = {name: sum(1 for group in groups.values() if group.region == name) for name, box in regions}
    report.check("spare groups", all(counts.values()),
                 f"{len(groups)} groups, " + ", ".join(f"{name} {count}" for name, count in counts.items())
                 + ", at least one a region")
    faults = [(group, group.missing(definition)) for group in groups.values()]
    faults = [(group, missing) for group, missing in faults if missing]
    report.check("spare groups complete", groups and not faults,
                 f"{len(groups) - len(faults)} of {len(groups)} groups with their {len(definition.roles)} cells"
                 + (f", group {faults[0][0].index}: {'; '.join(faults[0][1][:3])}" if faults else ""))
    loose = sorted((name for name in spares if components[name]["status"] != "FIXED"), key=natural)
    report.check("spare cells fixed", spares and not loose,
                 f"{len(spares) - len(loose)} of {len(spares)} FIXED"
                 + (f", {loose[0]} is {components[loose[0]]['status']}" if loose else ""))
    outside = [group for group in groups.values() if group.region is None]
    report.check("spare groups in regions", groups and not outside,
                 f"{len(groups) - len(outside)} of {len(groups)} inside one region"
                 + (f", group {outside[0].index} " + ("unplaced" if outside[0].box is None else
                    "at ({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*outside[0].box)) if outside else ""))

    # Inputs on their own ties, outputs open
    net_of = net_map(design)

    def pins(master, direction):
        return [pin for pin, lef in macros.get(master, {}).get("pins", {}).items()
                if lef["direction"] == direction and lef["use"] not in ("POWER", "GROUND")]

    ties = []
    held = 0
    for group in groups.values():
        ties += spare_groups.tie_faults(group, definition, lambda name, pin: net_of.get((name, pin)),
                                        lambda net: next(iter(drivers(design, macros, net)), None),
                                        lambda master: pins(master, "INPUT"), lambda master: pins(master, "OUTPUT"))
        held += sum(len(pins(group.masters[role], "INPUT")) for role in group.cells if definition.ties[role])
    by_pin = {}
    for fault in ties:
        by_pin[fault.split()[1]] = by_pin.get(fault.split()[1], 0) + 1
    report.check("spare ties", groups and not ties,
                 f"{held - len(ties)} of {held} inputs on their group's ties, outputs open"
                 + (f", {len(ties)} faults ({', '.join(f'{pin} {count}' for pin, count in sorted(by_pin.items()))}) "
                    f"such as {ties[0]}" if ties else ""))

    # Reach from the logic
    points = []
    for name, component in components.items():
        master = macros.get(component["master"])
        if (name in spares or not master or not master["class"].startswith("CORE")
                or master["class"] in PHYSICAL_ONLY or component["status"] == "UNPLACED"):
            continue
        x, y = box_centre(placed_box(component, macros))
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for region, box in regions):
            points.append((x, y))
    limit = definition.half_diagonal()
    found = spare_groups.reach(points, groups)
    report.check("spare reach", found and found[0] <= limit,
                 (f"{found[0]:.1f} um from the cell at ({found[1][0]:.1f}, {found[1][1]:.1f}) to group {found[2]}, "
                  f"at most {limit:.1f} (half the diagonal of the {definition.pitch:g} um grid), "
                  f"{found[3]:.1f} to the nearest centre, over {len(points)} logic cells"
                  if found else f"no groups or no logic cells, {len(points)} cells"))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def strip_tracks(design, macros, settings, directions, adjustments, strip, bank_top, report):
    """Upright tracks past bank 1 in the lane's east strip, against its ports."""
    first = LAYERS.index(settings["min_routing_layer"])
    last = LAYERS.index(settings["max_routing_layer"])
    upright = [layer for layer in LAYERS[first:last + 1] if directions.get(layer) == "VERTICAL"]
    counts = {layer: 0 for layer in upright}
    for track in design["tracks"]:
        if track["axis"] == "X" and track["layer"] in counts:
            counts[track["layer"]] += sum(1 for index in range(track["count"])
                                          if strip[0] <= track["start"] + index * track["step"] <= strip[2])
    usable = sum(count * (1 - adjustments.get(layer, 0.0)) for layer, count in counts.items())

    # Bank 1 blocks Metal1 to Metal4 over its height, so every port signal
    # bound for logic north of it, at the port or after its port register,
    # passes the bank on an upright track in the strip. The tracks left after
    # the global route's share must take each port twice over, so the ports
    # use at most half of them and the strip's own logic keeps the rest.
    ports = sorted(design["pins"])
    net_of = net_map(design)
    components = design["components"]
    north = 0
    for port in ports:
        reached = through_buffers(design, macros, net_of, net_of.get(("PIN", port)))
        if any(components[inst].get("y") is not None and box_centre(placed_box(components[inst], macros))[1] > bank_top
               for inst in reached if components.get(inst, {}).get("master") in macros):
            north += 1
    need = STRIP_TRACKS_PER_PORT * len(ports)
    report.check("east strip tracks", ports and sum(counts.values()) > 0 and usable >= need,
                 f"{' + '.join(f'{count} {layer}' for layer, count in counts.items()) or 'no upright tracks'} "
                 f"over {strip[2] - strip[0]:.1f} um, {usable:.0f} left by the global route, "
                 f"at least {need:.0f} for {len(ports)} ports ({north} port nets reach past bank 1)")


def reset_tree(design, macros, lanes, lane_master, centre_region, report):
    """One reset branch a lane, its last buffer beside the lane's rst_n pin,
    and the synchroniser in the spine's centre region."""
    components = design["components"]
    pin = macros[lane_master]["pins"].get("rst_n")
    if not pin or not pin["rects"]:
        report.check("reset branches", False, f"no rst_n pin in the {lane_master} abstract")
        return
    pin_x = (min(rect[0] for rect in pin["rects"]) + max(rect[2] for rect in pin["rects"])) / 2
    pin_y = (min(rect[1] for rect in pin["rects"]) + max(rect[3] for rect in pin["rects"])) / 2
    net_of = net_map(design)

    # Last buffer of each branch
    branches = {}
    for lane in lanes:
        net = net_of.get((lane, "rst_n"))
        if net is None:
            report.check(f"reset branch {lane}", False, f"no net on {lane} rst_n")
            continue
        branches[lane] = net
        sources = drivers(design, macros, net)
        if len(sources) != 1:
            report.check(f"reset branch {lane}", False, f"{net} has {len(sources)} drivers")
            continue
        inst, source_pin = sources[0]
        if inst == "PIN":
            report.check(f"reset branch {lane}", False, f"{net} is driven by port {source_pin}, not a buffer")
            continue
        buffer = components[inst]
        if buffer["status"] == "UNPLACED":
            report.check(f"reset branch {lane}", False, f"{inst} ({buffer['master']}) on {net} is not placed")
            continue
        x, y = placed_point(components[lane], macros, pin_x, pin_y)
        bx, by = box_centre(placed_box(buffer, macros))
        reach = abs(bx - x) + abs(by - y)
        is_buffer = RESET_BUFFER.match(buffer["master"])
        report.check(f"reset branch {lane}", is_buffer and reach <= RESET_REACH,
                     f"{inst} ({buffer['master']}) on {net}, {reach:.1f} um from rst_n at ({x:.1f}, {y:.1f}), "
                     f"at most {RESET_REACH:g}" + ("" if is_buffer else ", not a buffer"))

    # One net a lane, within the fanout limit
    shared = {net: [lane for lane in lanes if branches.get(lane) == net] for net in branches.values()}
    report.check("reset branches apart", len(lanes) > 0 and len(shared) == len(lanes),
                 f"{len(shared)} nets for {len(lanes)} lanes"
                 + "".join(f", {net} feeds {' and '.join(names)}" for net, names in shared.items() if len(names) > 1))
    loads = {net: len(design["nets"][net]) - len(drivers(design, macros, net)) for net in shared}
    report.check("reset branch fanout", loads and max(loads.values()) <= RESET_FANOUT,
                 f"{', '.join(str(loads[branches[lane]]) for lane in lanes if lane in branches) or 'no'} loads, "
                 f"at most {RESET_FANOUT}")

    # Synchroniser
    flops = sorted(name for name, component in components.items()
                   if name.startswith("u_core_reset_sync") and FLOP.match(component["master"]))
    boxes = [placed_box(components[name], macros) for name in flops if components[name]["status"] != "UNPLACED"]
    inside = [box for box in boxes if centre_region[0] <= box[0] and box[2] <= centre_region[2]
              and centre_region[1] <= box[1] and box[3] <= centre_region[3]]
    report.check("reset synchroniser centre", flops and len(inside) == len(flops),
                 f"{len(flops)} flops of u_core_reset_sync at "
                 f"{', '.join(f'({box[0]:.1f}, {box[1]:.1f})' for box in boxes) or 'no place'}, "
                 f"centre region ({centre_region[0]:.1f}, {centre_region[1]:.1f}) to "
                 f"({centre_region[2]:.1f}, {centre_region[3]:.1f})")


def keep_outs(design, macros, core, halo, sliver_limit, report):
    """Halos and slivers hold no cell, and every sliver has a hard blockage."""
    blocks = [placed_box(component, macros) for component in design["components"].values()
              if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    keep = [(x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]) for x0, y0, x1, y1 in blocks]
    hard = [blockage["rect"] for blockage in design["blockages"] if not blockage["soft"]]

    slivers = []
    for box in blocks:
        for direction in ("east", "west", "north", "south"):
            gap = room_in_front(box, direction, core, blocks)
            if 0.01 < gap < sliver_limit:
                x0, y0, x1, y1 = box
                strip = {"east": (x1, y0, x1 + gap, y1), "west": (x0 - gap, y0, x0, y1),
                         "north": (x0, y1, x1, y1 + gap), "south": (x0, y0 - gap, x1, y0)}[direction]
                slivers.append(strip)
    unblocked = [strip for strip in slivers
                 if union_area(hard, strip) < 0.99 * (strip[2] - strip[0]) * (strip[3] - strip[1])]
    report.check("sliver blockages", not unblocked,
                 f"{len(slivers)} slivers under {sliver_limit:g} um, {len(unblocked)} without a hard blockage")

    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not master or not master["class"].startswith("CORE") or component["status"] == "UNPLACED":
            continue
        box = placed_box(component, macros)
        if any(overlap(box, zone) for zone in keep + slivers):
            intruders.append(name)
    report.check("halos and slivers clear", not intruders,
                 f"{len(intruders)} cells inside" + (f", such as {intruders[0]}" if intruders else ""))
    return keep + hard


def ports_on(design, names, edge, span, die, report, label):
    """Each named port lies on the edge, within the span along it."""
    misplaced = []
    for name in names:
        pin = design["pins"].get(name)
        if pin is None or pin["x"] is None:
            misplaced.append(name)
            continue
        on_edge = {"east": abs(pin["x"] - die[2]) < 1.0, "west": abs(pin["x"] - die[0]) < 1.0,
                   "north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0}[edge]
        along = pin["y"] if edge in ("east", "west") else pin["x"]
        if not on_edge or not span[0] - 0.5 <= along <= span[1] + 0.5:
            misplaced.append(name)
    report.check(f"ports {label}", names and not misplaced,
                 f"{len(names)} on the {edge} edge within {span[0]:.1f}-{span[1]:.1f}"
                 + (f", {len(misplaced)} off it such as {misplaced[0]}" if misplaced else ""))


def matching(design, patterns):
    return sorted(name for name in design["pins"] if any(re.fullmatch(pattern, name) for pattern in patterns))


def macro_faces(design, macros, name, core, obstacles, report, label):
    """The macro's pin edge faces open room for logic."""
    component = design["components"][name]
    master = macros[component["master"]]
    box = placed_box(component, macros)
    direction = facing(pin_edge(master), component["orient"])
    room = room_in_front(box, direction, core, obstacles)
    report.check(f"{label} pins face logic", room >= PINS_FACE_ROOM,
                 f"{name} {ORIENTS.get(component['orient'], component['orient'])}, pins face {direction}, {room:.0f} um of room")
    return direction


def orientation(component, allowed, report, label, macros):
    orient = component["orient"]
    symmetry = macros[component["master"]]["symmetry"]
    needs = {"N": set(), "FS": {"X"}, "FN": {"Y"}, "S": {"X", "Y"}, "W": {"R90"}, "E": {"R90"},
             "FW": {"R90", "X", "Y"}, "FE": {"R90", "X", "Y"}}
    legal = needs.get(orient, {"unknown"}) <= symmetry
    report.check(f"{label} orientation", orient in allowed and legal,
                 f"{ORIENTS.get(orient, orient)}, expected {' or '.join(ORIENTS[value] for value in allowed)}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def scan(design, macros, chains_expected, spare_flops, report):
    """Every flop of the design is a scan flop on one chain from scan_in to
    scan_out, no chain mixes clock domains, and the spare flops are on none."""
    components = design["components"]
    plain = [name for name, component in components.items() if re.match(r"sg13g2_dfrbp", component["master"])]
    flops = {name for name, component in components.items()
             if re.match(r"sg13g2_sdf", component["master"])} - spare_flops
    report.check("scan flops", flops and not plain,
                 f"{len(flops)} scan flops, {len(plain)} plain flops, {len(spare_flops)} spare flops apart")

    net_of = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("clk", "hclk", "scan_en"):
                    driver_of[net] = (inst, pin)
                continue
            master = macros.get(components.get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            inst, pin = driver_of.get(net, (None, None))
            if inst == "PIN":
                return pin
            master = components.get(inst, {}).get("master", "")
            if re.match(r"sg13g2_(buf|inv)", master):
                net = net_of.get((inst, "A"))
            elif master.startswith("sg13g2_slgcp"):
                net = net_of.get((inst, "CLK"))
            else:
                return None
        return None

    def from_scan_enable(net):
        for _ in range(64):
            inst, pin = driver_of.get(net, (None, None))
            if inst == "PIN":
                return pin == "scan_en"
            if not re.match(r"sg13g2_(buf|inv)", components.get(inst, {}).get("master", "")):
                return False
            net = net_of.get((inst, "A"))
        return False

    ports = [name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)]
    seen = set()
    spares_on = {}
    lengths = {}
    broken = []
    for port in sorted(ports, key=lambda name: int(re.search(r"\d+", name).group())):
        net = net_of.get(("PIN", port))
        chain = []
        domains = set()
        blocks = 0
        start = None
        for _ in range(len(flops) + 1000):
            inst, pin = driver_of.get(net, (None, None))
            if inst == "PIN":
                start = pin
                break
            master = components.get(inst, {}).get("master", "")
            if inst in flops or inst in spare_flops:
                chain.append(inst)
                if inst in spare_flops:
                    spares_on[inst] = port
                domains.add(clock_of(inst))
                net = net_of.get((inst, "SCD"))
            elif BUFFER.match(master):
                net = net_of.get((inst, "A"))
            elif re.match(r"sg13g2_and2_", master) and from_scan_enable(net_of.get((inst, "B"))):
                net = net_of.get((inst, "A"))
            elif macros.get(master, {}).get("class", "").startswith("BLOCK") and pin.startswith("scan_out"):
                blocks += 1
                net = net_of.get((inst, pin.replace("scan_out", "scan_in")))
            else:
                break
        if start is None:
            broken.append(port)
        seen.update(chain)
        domain = ",".join(sorted(str(value) for value in domains)) or "-"
        lengths.setdefault(domain, []).append(len(chain))
        report.check(f"chain {port}", start is not None and len(domains) <= 1,
                     f"from {start or 'nowhere'}, {len(chain)} flops on {domain}"
                     + (f", through {blocks} blocks" if blocks else ""))
    report.check("chain count", len(ports) == chains_expected,
                 f"{len(ports)} chains, expected {chains_expected}")
    off = sorted(flops - seen, key=natural)
    report.check("every scan flop on a chain", flops and not off,
                 f"{len(flops & seen)} of {len(flops)} scan flops on chains"
                 + (f", {off[0]} on none" if off else ""))
    report.check("spare flops off the chains", not spares_on,
                 f"{len(spare_flops) - len(spares_on)} of {len(spare_flops)} spare flops on no chain"
                 + "".join(f", {name} on {port}" for name, port in sorted(spares_on.items())[:3]))
    for domain, values in lengths.items():
        values = [value for value in values if value > 0]
        if len(values) > 1:
            report.check(f"chain balance {domain}", max(values) <= CHAIN_BALANCE * min(values),
                         f"chains of {min(values)} to {max(values)} flops")


def layers(design, settings, level, report):
    target = LEVELS[level]
    report.check("routing layers", settings.get("max_routing_layer") == target["max_layer"]
                 and settings.get("supply_layer") == target["supply_layer"],
                 f"signals up to {settings.get('max_routing_layer')}, supply pins on {settings.get('supply_layer')}, "
                 f"expected {target['max_layer']} and {target['supply_layer']}")
    highest = LAYERS.index(target["max_layer"])
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > highest]
    report.check("port layers", not high_pins,
                 f"{len(high_pins)} ports above {target['max_layer']}" + (f", such as {high_pins[0]}" if high_pins else ""))
    supply = LAYERS.index(target["supply_layer"])
    high_grid = sorted(layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > supply)
    report.check("grid layers", not high_grid,
                 f"grid on {', '.join(sorted(design['special_layers']))}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def level_regions(level, design, macros, settings, lane_settings=None):
    """Logic regions of a level, where utilization is measured and spare
    groups stand: the lane's band between the banks and its strip east of
    them, the spine's centre one lane port span beyond the channels, and the
    spine north and south of it."""
    core = tuple(numbers(settings["core_area"]))
    components = design["components"].values()
    if level == "kfp_lane":
        banks = sorted((placed_box(component, macros) for component in components
                        if component["master"] == settings["bank_master"]), key=lambda box: box[1])
        if len(banks) != 2:
            raise ValueError(f"{len(banks)} banks of {settings['bank_master']}, expected 2")
        bank_right = max(box[2] for box in banks)
        return [("band", (core[0], banks[0][3], bank_right, banks[1][1])),
                ("east strip", (bank_right, core[1], core[2], core[3]))]

    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    lanes = [placed_box(component, macros) for component in components if component["master"] == settings["lane_master"]]
    west = sorted((box for box in lanes if box[2] <= centre_x), key=lambda box: box[1])
    east = sorted((box for box in lanes if box[0] >= centre_x), key=lambda box: box[1])
    if len(west) != 2 or len(east) != 2:
        raise ValueError(f"{len(west)} lanes west and {len(east)} east of the centre, expected 2 and 2")
    spine = (west[0][2], east[0][0])
    channel_bottom = min(west[0][3], east[0][3])
    channel_top = max(west[1][1], east[1][1])
    span = numbers(lane_settings["port_span"])
    reach = span[1] - span[0]
    centre = (spine[0], channel_bottom - reach, spine[1], channel_top + reach)
    return [("north half", (spine[0], centre[3], spine[1], core[3])),
            ("centre", centre),
            ("south half", (spine[0], core[1], spine[1], centre[1]))]


def read_level(level, kit_folder, build, flow, def_file=None):
    """DEF, cell and macro abstracts and flow settings of one level."""
    kit = json.loads((Path(kit_folder) / "kit.json").read_text())
    lefs = kit["tech_lef"] + kit["cell_lef"] + kit["levels"][level]["macro_lef"]
    if level == "kfp_top":
        lefs.append(str(Path(build) / "kfp_lane" / "views" / "kfp_lane.lef"))
    macros = read_lef(lefs)
    settings = read_settings(Path(flow) / level / "setup.tcl")
    lane_settings = read_settings(Path(flow) / "kfp_lane" / "setup.tcl") if level == "kfp_top" else None
    design = read_def(def_file or Path(build) / level / "3_place.def")
    return kit, design, macros, settings, lane_settings


def check_lane(design, macros, settings, directions, adjustments, definition, groups, report):
    core = tuple(numbers(settings["core_area"]))
    die = design["die"]
    report.check("die", max(abs(a - b) for a, b in zip(die, numbers(settings["die_area"]))) < 0.01,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Banks
    banks = sorted(name for name, component in design["components"].items()
                   if component["master"] == settings["bank_master"])
    report.check("banks", len(banks) == 2, f"{len(banks)} of {settings['bank_master']}")
    if len(banks) != 2:
        return
    boxes = {name: placed_box(design["components"][name], macros) for name in banks}
    north, south = banks
    report.check("bank 0 north-west", abs(boxes[north][3] - core[3]) < 1.0 and abs(boxes[north][0] - core[0]) < 1.0,
                 f"{north} at ({boxes[north][0]:.2f}, {boxes[north][1]:.2f})")
    report.check("bank 1 south-west", abs(boxes[south][1] - core[1]) < 1.0 and abs(boxes[south][0] - core[0]) < 1.0,
                 f"{south} at ({boxes[south][0]:.2f}, {boxes[south][1]:.2f})")
    orientation(design["components"][north], ["N"], report, "bank 0", macros)
    orientation(design["components"][south], ["FS"], report, "bank 1", macros)
    obstacles = list(boxes.values())
    faces = [macro_faces(design, macros, name, core, obstacles, report, f"bank {index}")
             for index, name in enumerate(banks)]
    report.check("bank pins face each other", faces == ["south", "north"], f"bank 0 {faces[0]}, bank 1 {faces[1]}")

    # Keep-outs and utilization
    halo = numbers(settings["macro_halo"])
    blocked = keep_outs(design, macros, core, halo, float(settings["sliver_limit"]), report)
    regions = level_regions("kfp_lane", design, macros, settings)
    bank_right = regions[1][1][0]
    utilization(design, macros, core, blocked, regions, spare_groups.names(groups), report)
    spare_cells(design, macros, definition, groups, regions, report)
    strip_tracks(design, macros, settings, directions, adjustments, (bank_right + halo[0], core[1], core[2], core[3]),
                 boxes[south][3], report)

    # Ports
    span = numbers(settings["port_span"])
    report.check("port span", span[1] - span[0] <= PORT_SPAN + 0.01 and abs(span[0] - core[1]) < 1.0,
                 f"{span[0]:.2f}-{span[1]:.2f} next to the channel, at most {PORT_SPAN:g} um")
    ports_on(design, sorted(design["pins"]), "east", span, die, report, "all")

    # Clock gate beside the clock port
    clock = design["pins"].get("clk")
    gates = [component for component in design["components"].values() if component["master"] == "sg13g2_slgcp_1"]
    reach = min((abs(gate["x"] - clock["x"]) + abs(gate["y"] - clock["y"]) for gate in gates), default=float("inf"))
    report.check("clock gate at clk", clock and len(gates) == 1 and reach <= CLOCK_GATE_REACH,
                 f"{len(gates)} clock gates, {reach:.1f} um from the clock port")


def check_top(design, macros, settings, lane_settings, definition, groups, report):
    core = tuple(numbers(settings["core_area"]))
    die = design["die"]
    report.check("die", max(abs(a - b) for a, b in zip(die, numbers(settings["die_area"]))) < 0.01,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {(die[2] - die[0]) / (die[3] - die[1]):.2f}:1")
    components = design["components"]

    # Lanes
    lanes = sorted(name for name, component in components.items() if component["master"] == settings["lane_master"])
    report.check("lanes", len(lanes) == 4, f"{len(lanes)} of {settings['lane_master']}")
    if len(lanes) != 4:
        report.check("reset branches", False, f"needs four lanes, found {len(lanes)}")
        return
    boxes = {name: placed_box(components[name], macros) for name in lanes}
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    expected = {("west", "north"): "N", ("west", "south"): "FS", ("east", "north"): "FN", ("east", "south"): "S"}
    for name in lanes:
        box = boxes[name]
        side = "west" if box[2] <= centre_x else "east"
        half = "north" if box[1] >= centre_y else "south"
        orientation(components[name], [expected[(side, half)]], report, f"{name} {half}-{side}", macros)
        direction = facing(pin_edge(macros[components[name]["master"]]), components[name]["orient"])
        report.check(f"{name} ports face spine", direction == ("east" if side == "west" else "west"),
                     f"port edge faces {direction}")
    west = sorted((box for box in boxes.values() if box[2] <= centre_x), key=lambda box: box[1])
    east = sorted((box for box in boxes.values() if box[0] >= centre_x), key=lambda box: box[1])
    channels = [(pair[0][3], pair[1][1], pair[0][0], pair[0][2]) for pair in (west, east) if len(pair) == 2]
    widths = [top - bottom for bottom, top, left, right in channels]
    report.check("channels", len(widths) == 2 and all(0 < width <= CHANNEL_LIMIT for width in widths),
                 f"{', '.join(f'{width:.2f}' for width in widths)} um, at most {CHANNEL_LIMIT:g}")
    spine = (max(box[2] for box in west), core[1], min(box[0] for box in east), core[3])
    report.check("spine", spine[2] > spine[0], f"{spine[2] - spine[0]:.2f} um wide")
    channel_bottom = min(bottom for bottom, top, left, right in channels)
    channel_top = max(top for bottom, top, left, right in channels)

    # Plain channels: only buffers, inverters and delay cells
    logic = []
    for name, component in components.items():
        master = macros.get(component["master"])
        if (not master or not master["class"].startswith("CORE") or master["class"] in PHYSICAL_ONLY
                or BUFFER.match(component["master"])):
            continue
        box = placed_box(component, macros)
        if any(overlap(box, (left, bottom, right, top)) for bottom, top, left, right in channels):
            logic.append(name)
    report.check("channels plain", not logic, f"{len(logic)} logic cells in the channels")

    # SRAMs
    copies = sorted(name for name, component in components.items() if component["master"] == settings["copy_master"])
    tables = sorted(name for name, component in components.items() if component["master"] == settings["table_master"])
    report.check("srams", len(copies) == 2 and len(tables) == 1, f"{len(copies)} copies, {len(tables)} table")
    obstacles = [placed_box(component, macros) for component in components.values()
                 if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    for name in copies:
        box = placed_box(components[name], macros)
        orientation(components[name], ["W", "E", "FW", "FE"], report, f"copy {name.split('.')[-2]}", macros)
        report.check(f"copy {name.split('.')[-2]} north half", box[1] >= channel_top and spine[0] <= box[0] and box[2] <= spine[2],
                     f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
        macro_faces(design, macros, name, core, obstacles, report, f"copy {name.split('.')[-2]}")
    for name in tables:
        box = placed_box(components[name], macros)
        report.check("table south half", box[3] <= channel_bottom and spine[0] <= box[0] and box[2] <= spine[2],
                     f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
        macro_faces(design, macros, name, core, obstacles, report, "table")

    # Keep-outs and utilization by spine region
    halo = numbers(settings["macro_halo"])
    blocked = keep_outs(design, macros, core, halo, float(settings["sliver_limit"]), report)
    blocked += [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    regions = level_regions("kfp_top", design, macros, settings, lane_settings)
    centre = regions[1][1]
    utilization(design, macros, core, blocked, regions, spare_groups.names(groups), report)
    spare_cells(design, macros, definition, groups, regions, report)
    reset_tree(design, macros, lanes, settings["lane_master"], centre, report)

    # Ports, the north edge's between the turned copies
    north = matching(design, [r"lor_.*", r"h(clk|resetn|sel|addr.*|trans.*|write|size.*|wdata.*|ready|rdata.*|readyout|resp)",
                              r"scan_(in|out)\[\d+\]", r"scan_en", r"test_mode", r"clk", r"rst_n"])
    copy_boxes = sorted((placed_box(components[name], macros) for name in copies), key=lambda box: box[0])
    if len(copy_boxes) == 2:
        ports_on(design, north, "north", (copy_boxes[0][2], copy_boxes[1][0]), die, report, "north between copies")
    else:
        report.check("ports north between copies", False, f"needs two copies, found {len(copy_boxes)}")
    ports_on(design, matching(design, [r"img_.*"]), "east", (channel_bottom, channel_top), die, report, "image load")
    ports_on(design, matching(design, [r"cnt_.*"]), "south", (spine[0], spine[2]), die, report, "counts")


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan and scan targets.")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--kit", default="build/kit", help="kit folder with kit.json")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/3_place.def")
    parser.add_argument("--flow", default="flow", help="flow folder with LEVEL/setup.tcl")
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the build's, for one level")
    parser.add_argument("--spares", default=spare_groups.DEFINITION, help="Tcl file that defines a spare group")
    arguments = parser.parse_args()
    if arguments.def_file and len(arguments.levels) != 1:
        parser.error("--def takes one level")

    failures = 0
    for level in arguments.levels:
        report = Report(level)
        try:
            kit, design, macros, settings, lane_settings = read_level(level, arguments.kit, arguments.build,
                                                                      arguments.flow, arguments.def_file)
            definition = spare_groups.Definition(arguments.spares)
            groups = spare_groups.find({name: component["master"] for name, component in design["components"].items()},
                                       definition)
            report.check("utilization target", abs(float(settings["target_utilization"]) - UTILIZATION) < 1e-6,
                         f"flow setting {settings['target_utilization']}, target {UTILIZATION:.2f}")
            if level == "kfp_lane":
                directions = read_directions(kit["tech_lef"])
                adjustments = read_adjustments(Path(arguments.flow) / level / "route.tcl")
                check_lane(design, macros, settings, directions, adjustments, definition, groups, report)
            else:
                check_top(design, macros, settings, lane_settings, definition, groups, report)
            layers(design, settings, level, report)
            scan(design, macros, LEVELS[level]["chains"], spare_groups.flops(groups, FLOP.match), report)
            report.check("scan chain setting", int(settings["scan_chains"]) == LEVELS[level]["chains"],
                         f"flow setting {settings['scan_chains']}")
        except (OSError, KeyError, ValueError, RuntimeError, AttributeError) as error:
            report.check("inputs readable", False, f"{type(error).__name__}: {error}")
        report.print()
        failures += len(report.failed())

    if failures:
        print(f"check_floorplan: FAIL, {failures} failed checks")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
