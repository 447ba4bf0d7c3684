#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map.py : pin map of a hard macro from its LEF abstract
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
BIT = re.compile(r"^(?P<base>.+)\[(?P<bit>\d+)\]$")

# LEF coordinates are on a 1 nm grid, so a shape on an edge lies within this.
TOLERANCE = 0.0005


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
def tokens_of(path):
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        for token in line.split("#", 1)[0].replace(";", " ; ").split():
            yield number, token


def statement(tokens):
    words = []
    for _, token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise LefError("file ends inside a statement")


def read_port(tokens, pin, lef):
    layer = None
    for number, token in tokens:
        if token == "END":
            return
        words = statement(tokens)
        if token == "LAYER":
            layer = words[0]
        elif token == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                raise LefError(f"{lef}:{number}: pin {pin.name} has a RECT without a layer or four numbers")
            x1, y1, x2, y2 = (float(word) for word in words)
            pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token in ("POLYGON", "VIA"):
            raise LefError(f"{lef}:{number}: pin {pin.name} has a {token}, which is not read")
    raise LefError(f"{lef}: file ends inside a PORT of pin {pin.name}")


def read_pin(tokens, name, lef):
    pin = Pin(name)
    for number, token in tokens:
        if token == "END":
            _, closing = next(tokens, (number, None))
            if closing != name:
                raise LefError(f"{lef}:{number}: pin {name} closed as {closing}")
            return pin
        if token == "PORT":
            read_port(tokens, pin, lef)
            continue
        words = statement(tokens)
        if token == "DIRECTION":
            pin.direction = words[0].lower()
        elif token == "USE":
            pin.use = words[0]
    raise LefError(f"{lef}: file ends inside pin {name}")


def read_macro(tokens, name, lef):
    size = None
    pins = []
    for number, token in tokens:
        if token == "END":
            _, closing = next(tokens, (number, None))
            if closing != name:
                raise LefError(f"{lef}:{number}: macro {name} closed as {closing}")
            return size, pins
        if token == "PIN":
            _, pin = next(tokens)
            pins.append(read_pin(tokens, pin, lef))
        elif token == "OBS":
            for _, word in tokens:
                if word == "END":
                    break
        elif token == "SIZE":
            words = statement(tokens)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"{lef}:{number}: cannot read SIZE {' '.join(words)}")
            size = (float(words[0]), float(words[2]))
        elif token == "ORIGIN":
            words = statement(tokens)
            if any(float(word) != 0.0 for word in words):
                raise LefError(f"{lef}:{number}: ORIGIN {' '.join(words)} is not at 0 0")
        else:
            statement(tokens)
    raise LefError(f"{lef}: file ends inside macro {name}")


def read_lef(lef):
    if not lef.is_file():
        raise LefError(f"{lef}: no such abstract")
    tokens = tokens_of(lef)
    macros = []
    for number, token in tokens:
        if token == "MACRO":
            _, name = next(tokens)
            macros.append((name,) + read_macro(tokens, name, lef))
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            for _, word in tokens:
                if word == "END":
                    next(tokens, None)
                    break
        elif token == "END":
            next(tokens, None)
        else:
            statement(tokens)
    if len(macros) != 1:
        raise LefError(f"{lef}: {len(macros)} macros, expected one")
    name, size, pins = macros[0]
    if size is None:
        raise LefError(f"{lef}: macro {name} has no SIZE")
    if not pins:
        raise LefError(f"{lef}: macro {name} has no pins")
    return name, size, pins


# ----------------------------------------------------------------------------
# Placement on the edges
# ----------------------------------------------------------------------------
def edge_of(pin, size):
    width, height = size
    touched = set()
    for _, x1, y1, x2, y2 in pin.shapes:
        if abs(y2 - height) < TOLERANCE:
            touched.add("north")
        if abs(x2 - width) < TOLERANCE:
            touched.add("east")
        if abs(y1) < TOLERANCE:
            touched.add("south")
        if abs(x1) < TOLERANCE:
            touched.add("west")
    if len(touched) != 1:
        where = " and ".join(sorted(touched)) or "no edge"
        raise LefError(f"pin {pin.name} cannot be placed on one edge, its shapes touch {where}")
    return touched.pop()


def layer_order(layer):
    digits = re.search(r"\d+$", layer)
    return (layer.startswith("Top"), int(digits.group()) if digits else 0, layer)


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else str(high) for high, low in ranges)


def signal_rows(pins, size):
    groups = {}
    for pin in pins:
        if not pin.shapes:
            raise LefError(f"pin {pin.name} has no shape")
        if pin.direction is None:
            raise LefError(f"pin {pin.name} has no DIRECTION")
        edge = edge_of(pin, size)
        layers = tuple(sorted({shape[0] for shape in pin.shapes}, key=layer_order))
        bit = BIT.match(pin.name)
        base = bit.group("base") if bit else pin.name
        group = groups.setdefault((base, pin.direction, edge, layers), {"bits": [], "shapes": []})
        if bit:
            group["bits"].append(int(bit.group("bit")))
        group["shapes"] += pin.shapes

    rows = []
    for (base, direction, edge, layers), group in groups.items():
        low_side, high_side = (1, 3) if edge in ("north", "south") else (2, 4)
        low = min(shape[low_side] for shape in group["shapes"])
        high = max(shape[high_side] for shape in group["shapes"])
        name = f"{base}[{bit_ranges(group['bits'])}]" if group["bits"] else base
        rows.append((EDGES.index(edge), low, name, direction, edge, ", ".join(layers), f"{low:.2f}", f"{high:.2f}"))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, size):
    width, height = size
    rows = []
    for pin in pins:
        if not pin.shapes:
            raise LefError(f"supply pin {pin.name} has no shape")
        groups = {}
        for layer, x1, y1, x2, y2 in pin.shapes:
            horizontal = x2 - x1 > y2 - y1
            touched = [edge for edge, end in (("west", x1), ("south", y1), ("east", width - x2), ("north", height - y2))
                       if abs(end) < TOLERANCE]
            edge = touched[0] if len(touched) == 1 else "-"
            groups.setdefault((layer, edge, horizontal), []).append((x1, y1, x2, y2))

        for (layer, edge, horizontal), shapes in sorted(groups.items(), key=lambda item: (layer_order(item[0][0]), item[0][1])):
            across = (1, 3) if horizontal else (0, 2)
            along = (0, 2) if horizontal else (1, 3)
            centres = sorted({round((shape[across[0]] + shape[across[1]]) / 2, 3) for shape in shapes})
            steps = Counter(round(second - first, 2) for first, second in zip(centres, centres[1:]))
            pitch = f"{steps.most_common(1)[0][0]:.2f}" if steps else "-"
            widths = sorted({round(shape[across[1]] - shape[across[0]], 3) for shape in shapes})
            axis = "y" if horizontal else "x"
            start = min(shape[along[0]] for shape in shapes)
            end = max(shape[along[1]] for shape in shapes)
            rows.append((pin.name, layer, edge, str(len(shapes)), "horizontal" if horizontal else "vertical",
                         ", ".join(f"{value:.2f}" for value in widths),
                         f"{axis} {centres[0]:.2f} to {centres[-1]:.2f}", pitch, f"{start:.2f} to {end:.2f}"))
    return rows


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def simple_table(titles, rows):
    widths = [max(len(row[column]) for row in [titles] + rows) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [titles] + rows]
    return [rule, lines[0], rule] + lines[1:] + [rule]


def heading(text, character, over=False):
    rule = character * len(text)
    return ([rule] if over else []) + [text, rule]


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of a hard macro from its LEF abstract.")
    parser.add_argument("lef", help="LEF abstract with one MACRO")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--region", help="replace only the part of --out between '.. begin REGION' and '.. end REGION'")
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_lef(Path(arguments.lef))
    except LefError as error:
        print(f"pin_map: FAIL, {error}", file=sys.stderr)
        return 1

    signals = [pin for pin in pins if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin.use in SUPPLY_USES]
    try:
        if not supplies:
            raise LefError("no supply pins")
        signal_table = signal_rows(signals, size)
        supply_table = supply_rows(supplies, size)
    except LefError as error:
        print(f"pin_map: FAIL, {arguments.lef}: {error}", file=sys.stderr)
        return 1

    width, height = size
    body = [f"``{macro}`` is {width:.2f} um wide and {height:.2f} um high. Its abstract has "
            f"{len(signals)} signal pins",
            f"and {len(supplies)} supply pins. Positions are measured from the south-west corner of the",
            "macro, along the edge that each pin is placed on. The following table gives the edge,",
            "layer and extent of every port, with a bus in one row for each layer that it uses.",
            ""]
    body += simple_table(("Port", "Direction", "Edge", "Layer", "From (um)", "To (um)"), signal_table)
    body += ["",
             "The following table gives the supply pin shapes of the abstract by layer and by the edge",
             "that they lie on (a dash for shapes that reach no edge), with their width and centres",
             "across the shape and their extent along it.",
             ""]
    body += simple_table(("Supply", "Layer", "Edge", "Shapes", "Orientation", "Width (um)", "Centres (um)", "Pitch (um)",
                          "Extent (um)"),
                         supply_table)

    # Either a document of its own, or the marked part of a longer one
    stamp = f".. Generated by scripts/pin_map.py from {arguments.lef}. Do not edit."
    if arguments.region:
        begin = f".. begin {arguments.region}"
        end = f".. end {arguments.region}"
        lines = Path(arguments.out).read_text().split("\n")
        if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
            print(f"pin_map: FAIL, {arguments.out} has no single region {arguments.region}", file=sys.stderr)
            return 1
        text = lines[:lines.index(begin) + 1] + [stamp, ""] + body + [""] + lines[lines.index(end):]
        Path(arguments.out).write_text("\n".join(text))
        print(f"pin_map: {arguments.out} region {arguments.region} from {arguments.lef}, {len(signal_table)} port rows")
        return 0
    text = [stamp, ""] + heading(f"{macro} pin map", "=", over=True) + [""] + body
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"pin_map: {arguments.out} from {arguments.lef}, {len(signal_table)} port rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
