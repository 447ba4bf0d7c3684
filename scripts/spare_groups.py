# ----------------------------------------------------------------------------
# spare_groups.py : spare groups of a level, found by name
# ----------------------------------------------------------------------------
import math
import re
import subprocess
from pathlib import Path

DEFINITION = "flow/lib/spare_group.tcl"


# ----------------------------------------------------------------------------
# Tcl settings
# ----------------------------------------------------------------------------
def evaluate_tcl(path, body):
    """Output of a script run by tclsh after sourcing the file."""
    script = "source {%s}\n%s" % (path, body)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    return result.stdout


class Definition:
    """Roles of one group, each with its cell and the tie that holds its inputs."""

    def __init__(self, path=DEFINITION):
        output = evaluate_tcl(path, (
            "puts \"prefix\\t$spare_prefix\"\n"
            "puts \"pitch\\t$spare_pitch\"\n"
            "puts \"high\\t[join $spare_high_pins { }]\"\n"
            "foreach entry $spare_group {\n"
            "  lassign $entry role cell row tie\n"
            "  puts \"role\\t$role\\t$cell\\t$row\\t$tie\"\n"
            "}\n"))
        self.path = str(path)
        self.roles = {}
        self.ties = {}
        self.high_pins = set()
        for line in output.splitlines():
            fields = line.split("\t")
            if fields[0] == "prefix":
                self.prefix = fields[1]
            elif fields[0] == "pitch":
                self.pitch = float(fields[1])
            elif fields[0] == "high":
                self.high_pins = set(fields[1].split())
            elif fields[0] == "role" and len(fields) == 5:
                self.roles[fields[1]] = fields[2]
                self.ties[fields[1]] = fields[4]
            else:
                raise RuntimeError(f"{path}: cannot read {line!r}")
        if not self.roles or not hasattr(self, "prefix") or not hasattr(self, "pitch"):
            raise RuntimeError(f"{path}: no spare group, prefix or pitch")
        self.pattern = re.compile(re.escape(self.prefix) + r"(\d+)_(.+)")

    def tie_of(self, role, pin):
        """Tie role that must hold an input pin of a role's cell."""
        return "tie_high" if pin in self.high_pins else self.ties[role]

    def tie_roles(self):
        return sorted(role for role, tie in self.ties.items() if not tie)

    def half_diagonal(self):
        """Farthest that a point of a grid cell of the pitch lies from the cell's centre."""
        return self.pitch / math.sqrt(2.0)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, index, prefix):
        self.index = index
        self.prefix = prefix
        self.cells = {}         # role: instance name
        self.masters = {}       # role: cell
        self.strays = []        # names of the pattern with no role of the group
        self.box = None
        self.region = None

    def name(self, role):
        return f"{self.prefix}{self.index}_{role}"

    def missing(self, definition):
        """Roles without their cell, and roles whose instance is of another cell."""
        faults = [f"no {role} ({cell})" for role, cell in definition.roles.items() if role not in self.cells]
        faults += [f"{self.cells[role]} is {self.masters[role]}, not {cell}"
                   for role, cell in definition.roles.items()
                   if role in self.cells and self.masters[role] != cell]
        faults += [f"{name} has no role" for name in self.strays]
        return faults

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def find(masters, definition):
    """Groups among instances given as name: cell, keyed by group number."""
    groups = {}
    for name, master in masters.items():
        found = definition.pattern.fullmatch(name)
        if not found:
            continue
        index = int(found.group(1))
        group = groups.setdefault(index, Group(index, definition.prefix))
        role = found.group(2)
        if role in definition.roles and name == group.name(role):
            group.cells[role] = name
            group.masters[role] = master
        else:
            group.strays.append(name)
    return dict(sorted(groups.items()))


def names(groups):
    return {name for group in groups.values() for name in list(group.cells.values()) + group.strays}


def flops(groups, is_flop):
    """Names of the group cells that is_flop takes for flops."""
    return {name for group in groups.values()
            for role, name in group.cells.items() if is_flop(group.masters[role])}


# A tie cell's net is the cell's name with this suffix.
TIE_NET = "_net"


def tie_faults(group, definition, net_of, driver_of, inputs, outputs):
    """Inputs that are not on their own tie, and outputs of the logic that drive a net.
    net_of(name, pin) gives a pin's net or None, driver_of(net) the (name, pin)
    that drives it, inputs(cell) and outputs(cell) the signal pins of a cell."""
    faults = []
    for role, name in group.cells.items():
        master = group.masters[role]
        if not definition.ties[role]:
            for pin in outputs(master):
                net = net_of(name, pin)
                if net != name + TIE_NET:
                    faults.append(f"{name} {pin} drives {net or 'nothing'}, not {name + TIE_NET}")
            continue
        for pin in inputs(master):
            tie_cell = group.name(definition.tie_of(role, pin))
            tie = tie_cell + TIE_NET
            net = net_of(name, pin)
            if net is None:
                faults.append(f"{name} {pin} is open, not on {tie}")
            elif net != tie or (driver_of(net) or (None,))[0] != tie_cell:
                source = driver_of(net)
                faults.append(f"{name} {pin} is on {net}" + (f" from {source[0]} {source[1]}" if source else "")
                              + f", not on {tie}")
        for pin in outputs(master):
            net = net_of(name, pin)
            if net is not None:
                faults.append(f"{name} {pin} drives {net}, not open")
    return faults


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
def place(groups, boxes, regions):
    """Each group's outline from its cells' boxes (name: box, or None where
    unplaced), and the one region that holds it whole, if any."""
    for group in groups.values():
        cells = [boxes.get(name) for name in list(group.cells.values()) + group.strays]
        cells = [box for box in cells if box is not None]
        if not cells:
            continue
        group.box = (min(box[0] for box in cells), min(box[1] for box in cells),
                     max(box[2] for box in cells), max(box[3] for box in cells))
        holding = [name for name, region in regions if inside(group.box, region)]
        group.region = holding[0] if len(holding) == 1 else None


def inside(box, region, tolerance=0.005):
    return (region[0] - tolerance <= box[0] and box[2] <= region[2] + tolerance
            and region[1] - tolerance <= box[1] and box[3] <= region[3] + tolerance)


def reach(points, groups):
    """Largest distance from a point to the outline of its nearest group, with
    that point and group, and the largest to the nearest group's centre."""
    outlines = [(group.box, group.index) for group in groups.values() if group.box is not None]
    if not outlines or not points:
        return None
    centres = [((x, y, x, y), index) for (x, y), index in
               ((groups[index].centre(), index) for box, index in outlines)]
    distance, point, index = farthest(points, outlines)
    return distance, point, index, farthest(points, centres)[0]


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def farthest(points, boxes, bin_size=40.0):
    """The point farthest from its nearest box. Points are taken in bins, and
    each bin only against the boxes that can be nearest to some point of it."""
    bins = {}
    for x, y in points:
        bins.setdefault((math.floor(x / bin_size), math.floor(y / bin_size)), []).append((x, y))
    worst = (-1.0, None, None)
    for (i, j), members in bins.items():
        area = (i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size)
        corners = [(area[0], area[1]), (area[0], area[3]), (area[2], area[1]), (area[2], area[3])]
        bound = min(max(box_distance(x, y, box) for x, y in corners) for box, index in boxes)
        near = [(box, index) for box, index in boxes
                if math.hypot(max(box[0] - area[2], 0.0, area[0] - box[2]),
                              max(box[1] - area[3], 0.0, area[1] - box[3])) <= bound]
        for x, y in members:
            squared, index = min(((max(x0 - x, 0.0, x - x1) ** 2 + max(y0 - y, 0.0, y - y1) ** 2), index)
                                 for (x0, y0, x1, y1), index in near)
            if squared > worst[0]:
                worst = (squared, (x, y), index)
    return math.sqrt(worst[0]), worst[1], worst[2]
