# ----------------------------------------------------------------------------
# density_report.py : global and window density of a filled GDS
# ----------------------------------------------------------------------------
# Run as: klayout -b -r scripts/density_report.py -rd gds=G -rd top=T
#         [-rd outlines=CELL] [-rd layers="Activ ..."] [-rd threads=N]
#         [-rd out=FILE.rst]
import sys
import time

import pya


def fail(message):
    print(f"density_report: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit bounds
# ----------------------------------------------------------------------------
# Layers as the kit's density deck joins them, with the global bounds and
# the bounds of every 800 um window in percent (AFil.g, AFil.g1, AFil.g2,
# AFil.g3, GFil.g, M1.j, M1.k, Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d,
# TM2.c, TM2.d). A window moves by half its size (AFil_g_w, MFil_h_w).
WINDOW = 800.0
STEP = 400.0

JUDGED = {
    # name         added datatypes   less   global       window        rules
    "Activ":     ((1, (0, 20, 22)),  None,  (35.0, 55.0), (25.0, 65.0), "AFil.g, AFil.g1, AFil.g2, AFil.g3"),
    "GatPoly":   ((5, (0, 22)),      None,  (15.0, None), None,         "GFil.g"),
    "Metal1":    ((8, (0, 22)),      24,    (35.0, 60.0), (25.0, 75.0), "M1.j, M1.k, M1Fil.h, M1Fil.k"),
    "Metal2":    ((10, (0, 22)),     24,    (35.0, 60.0), (25.0, 75.0), "Mn.j, Mn.k, M2Fil.h, M2Fil.k"),
    "Metal3":    ((30, (0, 22)),     24,    (35.0, 60.0), (25.0, 75.0), "Mn.j, Mn.k, M3Fil.h, M3Fil.k"),
    "Metal4":    ((50, (0, 22)),     24,    (35.0, 60.0), (25.0, 75.0), "Mn.j, Mn.k, M4Fil.h, M4Fil.k"),
    "Metal5":    ((67, (0, 22)),     24,    (35.0, 60.0), (25.0, 75.0), "Mn.j, Mn.k, M5Fil.h, M5Fil.k"),
    "TopMetal1": ((126, (0, 22)),    24,    (25.0, 70.0), None,         "TM1.c, TM1.d"),
    "TopMetal2": ((134, (0, 22)),    24,    (25.0, 70.0), None,         "TM2.c, TM2.d"),
}

threads = int(globals().get("threads", "4"))
names = globals().get("layers", "").split() or list(JUDGED)
unknown = [name for name in names if name not in JUDGED]
if unknown:
    fail(f"unknown layers {' '.join(unknown)}")
if "gds" not in globals() or "top" not in globals():
    fail("give -rd gds=FILE -rd top=CELL")

started = time.time()
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"cannot read {gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")
dbu = layout.dbu


# ----------------------------------------------------------------------------
# Areas judged
# ----------------------------------------------------------------------------
# The chip is the top cell's extent, as in the deck when no prBoundary
# (189/0) or seal ring is drawn. Each outline named is judged as a chip of
# its own.
def windows(area):
    """800 um windows over area at the deck's step, with the last row and
    column moved onto the top and right edges where the step misses them."""
    def starts(low, high):
        size, step = int(round(WINDOW / dbu)), int(round(STEP / dbu))
        if high - low <= size:
            return [low]
        count = 1 + (high - low - size) // step
        places = [low + number * step for number in range(count)]
        if places[-1] + size < high:
            places.append(high - size)
        return places
    size = int(round(WINDOW / dbu))
    return [pya.Box(x, y, min(x + size, area.right), min(y + size, area.top))
            for x in starts(area.left, area.right) for y in starts(area.bottom, area.top)]


chips = [("die", top_cell.bbox())]
outline_cell = globals().get("outlines", "").strip()
if outline_cell:
    instances = [instance for instance in top_cell.each_inst() if instance.cell.name == outline_cell]
    if not instances:
        fail(f"no instance of {outline_cell} in {top}")
    for instance in sorted(instances, key=lambda item: (-item.bbox().bottom, item.bbox().left)):
        label = instance.property("name") or f"{outline_cell} at {instance.bbox().to_dtype(dbu).p1}"
        chips.append((str(label), instance.bbox()))

boxes = []
for label, chip in chips:
    boxes.append((label, "global", chip))
    boxes.extend((label, "window", window) for window in windows(chip))


# ----------------------------------------------------------------------------
# Tiled areas
# ----------------------------------------------------------------------------
# Tiles lie on the window grid, so most windows take whole tiles, and only
# the tiles that an edge of a box cuts are clipped again.
class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.area = [0] * len(boxes)

    def put(self, ix, iy, tile, obj, dbu_, clip):
        if isinstance(tile, pya.DBox):
            tile = tile.to_itype(dbu)
        whole = None
        for number, (_, _, box) in enumerate(boxes):
            if not box.overlaps(tile):
                continue
            if box.contains(tile.p1) and box.contains(tile.p2):
                if whole is None:
                    whole = obj.area()
                self.area[number] += whole
            else:
                self.area[number] += (obj & pya.Region(box & tile)).area()


rows = []
status = 0
for name in names:
    (layer, datatypes), less, bounds, window_bounds, rules = JUDGED[name]
    begun = time.time()
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.frame = top_cell.bbox().to_dtype(dbu)
    processor.tile_origin(top_cell.bbox().left * dbu, top_cell.bbox().bottom * dbu)
    processor.tile_size(STEP / 4, STEP / 4)
    keys = []
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"shapes{datatype}", top_cell.begin_shapes_rec(index))
            keys.append(f"shapes{datatype}")
    if not keys or all(top_cell.bbox_per_layer(layout.find_layer(layer, d)).empty()
                       for d in datatypes if layout.find_layer(layer, d) is not None):
        print(f"density_report: FAIL, no {name} ({layer}/{'/'.join(map(str, datatypes))}) in {gds}")
        status = 1
        continue
    expression = f"({' + '.join(keys)})"
    index = layout.find_layer(layer, less) if less is not None else None
    if index is not None:
        processor.input("slits", top_cell.begin_shapes_rec(index))
        expression = f"({expression} - slits)"
    areas = Areas()
    processor.output("areas", areas)
    processor.queue(f"_output(areas, {expression} & _tile)")
    processor.execute(f"density {name}")

    per_chip = {}
    for number, (label, kind, box) in enumerate(boxes):
        percent = 100.0 * areas.area[number] / box.area()
        entry = per_chip.setdefault(label, {"global": None, "low": None, "high": None})
        if kind == "global":
            entry["global"] = percent
        else:
            entry["low"] = percent if entry["low"] is None else min(entry["low"], percent)
            entry["high"] = percent if entry["high"] is None else max(entry["high"], percent)

    for label, entry in per_chip.items():
        verdict = "pass"
        low, high = bounds
        if entry["global"] < low or (high is not None and entry["global"] > high):
            verdict = "FAIL"
        if window_bounds is not None and (entry["low"] < window_bounds[0] or entry["high"] > window_bounds[1]):
            verdict = "FAIL"
        if verdict == "FAIL" and label == "die":
            status = 1
        rows.append((label, name, entry, bounds, window_bounds, rules, verdict))
    print(f"density_report: {name} in {time.time() - begun:.0f} s")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def bound_text(pair):
    if pair is None:
        return "none"
    low, high = pair
    return f"{low:.0f} to {high:.0f}" if high is not None else f"at least {low:.0f}"


header = ("Area", "Layer", "Global %", "Bounds %", "Windows %", "Window bounds %", "Rules", "Result")
lines = []
for label, name, entry, bounds, window_bounds, rules, verdict in rows:
    window_text = "" if window_bounds is None else f"{entry['low']:.1f} to {entry['high']:.1f}"
    lines.append((label, name, f"{entry['global']:.1f}", bound_text(bounds), window_text,
                  bound_text(window_bounds), rules, verdict))
widths = [max(len(header[column]), *(len(line[column]) for line in lines)) if lines else len(header[column])
          for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
table.append(rule)
print("\n".join(table))
if "out" in globals():
    with open(out, "w") as handle:
        handle.write("\n".join(table) + "\n")

# Outlines are reported but only the die is judged, since a lane meets the
# density rules only inside the top.
if status:
    print(f"density_report: FAIL, {top} is outside the kit's density bounds or lacks a layer")
else:
    print(f"density_report: PASS, {top} within the kit's density bounds ({time.time() - started:.0f} s)")
sys.exit(status)
