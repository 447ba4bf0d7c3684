# ----------------------------------------------------------------------------
# fill_gds.py : metal, Activ and GatPoly fill of a level's GDS
# ----------------------------------------------------------------------------
# Run as: klayout -b -r scripts/fill_gds.py -rd input=final.gds -rd top=T
#         -rd out=filled.gds -rd layers="Metal1 ... TopMetal2"
#         [-rd blocks=REGEX] [-rd threads=N] [-rd front=0]
import re
import sys
import time

import pya


def fail(message):
    print(f"fill_gds: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit figures
# ----------------------------------------------------------------------------
# Rule names as in the kit's rule tables (SG13G2 layout rules, sections 5.6,
# 5.9, 5.18, 5.23 and 5.26), in um
FILLER = 22
NOFILL = 23

METALS = {
    # name        layer  space to drawn (MFil.c, TM1Fil.c, TM2Fil.c)
    "Metal1":    (8,     0.42),
    "Metal2":    (10,    0.42),
    "Metal3":    (30,    0.42),
    "Metal4":    (50,    0.42),
    "Metal5":    (67,    0.42),
    "TopMetal1": (126,   3.0),
    "TopMetal2": (134,   3.0),
}

# Pattern of Metal1 to Metal5 (MFil_size_x, MFil_size_y, MFil_space,
# MFil_offset). What is left between wires is then filled with pieces of at
# least the minimum filler width (MFil.a1) and at most the maximum (MFil.a2),
# kept apart by the minimum filler space (MFil.b).
METAL_PATTERN = {"long": 5.0, "short": 2.0, "space": 1.2, "offset": 3.1,
                 "min_width": 1.0, "max_width": 5.0, "min_space": 0.42}

# Pattern of TopMetal1 and TopMetal2 (TM1Fil_size_x, TM1Fil_size_y,
# TM1Fil_space), with pieces between TM1Fil.a (5 um) and TM1Fil.a1 (10 um)
# wide, kept TM1Fil.b (3 um) apart
TOP_PATTERN = {"long": 10.0, "short": 5.0, "space": 3.0, "offset": 4.0,
               "min_width": 5.0, "max_width": 10.0, "min_space": 3.0}

# Activ:filler square (AFil_size_x) with a GatPoly:filler bar across it
# (GFil_size_y high) that passes its sides by more than the end cap of
# GFil.j (0.18 um). Squares stand AFil_space apart along the bars and 1 um
# across them, so the bars keep GFil.c.
ACTIV_SQUARE = 3.4
ACTIV_SPACE = 1.6
GATPOLY_BAR = 1.4
GATPOLY_CAP = 0.3

ACTIV_TO_ACTIV = 0.42           # AFil.c1
ACTIV_TO_GATE = 1.1             # AFil.c, to Cont and GatPoly
ACTIV_TO_WELL = 1.0             # AFil.d, to NWell and nBuLay, both sides of the edge
ACTIV_TO_TRANS = 1.0            # AFil.e
ACTIV_TO_PWELL_BLOCK = 1.5      # AFil.i
GATPOLY_TO_FRONT = 1.1          # GFil.d, to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
GATPOLY_TO_WELL = 1.1           # GFil.e
GATPOLY_TO_TRANS = 1.1          # GFil.f
FRONT_EDGE = 1.1                # AFil.c and GFil.d, kept from every cell, block and the die edge

LAYER = {"Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "pSD": 14, "TRANS": 26, "SalBlock": 28,
         "NWell": 31, "nBuLay": 32, "PWell": 46, "NoMetFiller": 160}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
threads = int(globals().get("threads", "4"))
block_pattern = re.compile(globals().get("blocks", "") or "RM_IHPSG13_.*|kfp_lane")
fill_layers = globals().get("layers", "").split()
unknown = [name for name in fill_layers if name not in METALS]
if not fill_layers or unknown:
    fail(f"give -rd layers from {' '.join(METALS)} (unknown: {' '.join(unknown)})")
front_end = globals().get("front", "1") != "0"

started = time.time()
layout = pya.Layout()
try:
    layout.read(input)
except RuntimeError as error:
    fail(f"cannot read {input}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
dbu = layout.dbu
die = top_cell.bbox()
print(f"fill_gds: {top} die {die.to_dtype(dbu)} read in {time.time() - started:.0f} s")


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


# ----------------------------------------------------------------------------
# Cells and blocks
# ----------------------------------------------------------------------------
# Blocks (macros and hardened partitions) are judged by their outline, never
# by their shapes, so fill stays out of them on every layer that they draw.
blocks = []
cell_outlines = pya.Region()
front_layers = [layer_index(LAYER[name], 0) for name in ("Activ", "GatPoly", "NWell")]
for instance in top_cell.each_inst():
    cell = instance.cell
    if block_pattern.fullmatch(cell.name):
        blocks.append(instance)
    elif any(not cell.bbox_per_layer(index).empty() for index in front_layers):
        cell_outlines.insert(instance.bbox())
block_cells = sorted({instance.cell_index for instance in blocks})
print(f"fill_gds: {len(blocks)} blocks ({', '.join(sorted({i.cell.name for i in blocks}))}), "
      f"{cell_outlines.count()} cell outlines")


def block_outlines(index, margin):
    """Outlines of the blocks that draw on layer index, grown by margin."""
    outlines = pya.Region()
    for instance in blocks:
        if index is None or not instance.cell.bbox_per_layer(index).empty():
            outlines.insert(instance.bbox())
    return outlines.sized(um(margin))


def drawn(layer, datatypes=(0, 2)):
    """Shapes of the layer outside the blocks, as tile inputs."""
    iterators = []
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top_cell.begin_shapes_rec(index)
        iterator.unselect_cells(block_cells)
        iterators.append(iterator)
    return iterators


# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------
# Each tile reads its shapes with a border wide enough for the spacing and
# the largest fill shape, so a shape near a tile edge is judged the same in
# both tiles. The candidates form one grid for the whole die, and each kept
# shape is taken from the tile that holds its lower left corner.
TILE = 200.0
BORDER = 25.0


class Kept(pya.TileOutputReceiver):
    def __init__(self):
        self.polygons = []

    def put(self, ix, iy, tile, obj, dbu_, clip):
        for polygon in obj.each():
            corner = polygon.bbox().p1
            if tile.left <= corner.x < tile.right and tile.bottom <= corner.y < tile.top:
                self.polygons.append(polygon)

    @property
    def region(self):
        """Kept shapes in a fixed order, since tiles finish in any order
        and the GDS must be the same from run to run."""
        region = pya.Region()
        for polygon in sorted(self.polygons, key=lambda item: (item.bbox().bottom, item.bbox().left, str(item))):
            region.insert(polygon)
        return region


def grid(area, width, height, space, offset, margin=0.0):
    """Boxes of width x height at a pitch of size plus space over area,
    each row shifted by offset against the one below, starting margin
    inside the die's lower left corner."""
    boxes = pya.Region()
    bbox = area.bbox()
    if bbox.empty():
        return boxes
    left, bottom = die.left + um(margin), die.bottom + um(margin)
    pitch_x, pitch_y = um(width + space), um(height + space)
    row = (bbox.bottom - bottom) // pitch_y
    y = bottom + row * pitch_y
    while y < bbox.top:
        shift = (row % 2) * um(offset)
        x = left + shift + ((bbox.left - left - shift) // pitch_x) * pitch_x
        while x < bbox.right:
            boxes.insert(pya.Box(x, y, x + um(width), y + um(height)))
            x += pitch_x
        y += pitch_y
        row += 1
    return boxes.interacting(area)


def run_tiles(name, inputs, script, variables):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(BORDER, BORDER)
    for key, value in inputs.items():
        if isinstance(value, list):
            for number, iterator in enumerate(value):
                processor.input(f"{key}{number}", iterator)
        else:
            processor.input(key, value)
    for key, value in variables.items():
        processor.var(key, value)
    kept = Kept()
    processor.output("kept", kept)
    processor.queue(script)
    processor.execute(f"fill {name}")
    return kept.region


def joined(key, iterators):
    """Expression that joins the tile inputs of one kind."""
    if not iterators:
        return "Region.new"
    return " + ".join(f"{key}{number}" for number in range(len(iterators)))


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# The die edge and every block outline keep the layer's space to drawn
# shapes, because the next level up may route at minimum spacing just
# outside them.
results = {}
for name in fill_layers:
    layer, space = METALS[name]
    pattern = TOP_PATTERN if layer >= 126 else METAL_PATTERN
    begun = time.time()

    usable = pya.Region(die).sized(-um(space)) - block_outlines(layout.find_layer(layer, 0), space)
    for datatype in (NOFILL,):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            usable -= pya.Region(top_cell.begin_shapes_rec(index))
    index = layout.find_layer(LAYER["NoMetFiller"], 0)
    if index is not None:
        usable -= pya.Region(top_cell.begin_shapes_rec(index))

    # Long side alternating from layer to layer
    horizontal = name in ("Metal1", "Metal3", "Metal5", "TopMetal2")
    width, height = (pattern["long"], pattern["short"]) if horizontal else (pattern["short"], pattern["long"])
    large = grid(usable, width, height, pattern["space"], pattern["offset"] if horizontal else 0.0)

    # Lines of the minimum filler space cut what is left into pieces no wider
    # than the maximum filler width, and an opening by the minimum width
    # drops slivers. An opening can split a piece at a narrow neck into two
    # parts closer than the filler space, so every piece that a width, space
    # or notch check flags is dropped.
    pitch = pattern["max_width"] + pattern["min_space"]
    cuts = pya.Region()
    x = die.left + um(pattern["max_width"])
    while x < die.right:
        cuts.insert(pya.Box(x, die.bottom, x + um(pattern["min_space"]), die.top))
        x += um(pitch)
    y = die.bottom + um(pattern["max_width"])
    while y < die.top:
        cuts.insert(pya.Box(die.left, y, die.right, y + um(pattern["min_space"])))
        y += um(pitch)
    half = um(pattern["min_width"] / 2)

    shapes = drawn(layer)
    script = (f"var allowed = (usable & _frame) - ({joined('shapes', shapes)}).sized(space); "
              f"var big = large.inside(allowed); "
              f"var rest = allowed - big.sized(gap) - cuts; "
              f"var pieces = rest.sized(-half).sized(half); "
              f"var flagged = pieces.width_check(width).edges + pieces.space_check(gap).edges "
              f"+ pieces.notch_check(gap).edges; "
              f"_output(kept, big + pieces.not_interacting(flagged), false)")
    fill = run_tiles(name, {"usable": usable, "large": large, "cuts": cuts, "shapes": shapes}, script,
                     {"space": um(space), "gap": um(pattern["min_space"]), "half": half,
                      "width": um(pattern["min_width"])})
    top_cell.shapes(layer_index(layer, FILLER)).insert(fill)
    results[name] = (fill.count(), fill.area() / die.area(), time.time() - begun)
    print(f"fill_gds: {name:10} {fill.count():8d} shapes  {100 * results[name][1]:5.1f}% of the die  "
          f"{results[name][2]:5.0f} s")

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------
# Only where no cell or block stands: the row fill cells already carry their
# own dummy Activ and GatPoly.
if front_end:
    begun = time.time()
    usable = (pya.Region(die).sized(-um(FRONT_EDGE)) - cell_outlines.sized(um(FRONT_EDGE))
              - block_outlines(None, FRONT_EDGE))
    inputs = {"usable": usable}
    for key in ("Activ", "GatPoly", "Cont", "pSD", "TRANS", "SalBlock", "NWell", "nBuLay"):
        inputs[key] = drawn(LAYER[key], (0,))
    inputs["nSDblock"] = drawn(LAYER["nSD"], (21,))
    inputs["PWellblock"] = drawn(LAYER["PWell"], (21,))
    squares = grid(usable, ACTIV_SQUARE + 2 * GATPOLY_CAP, ACTIV_SQUARE, ACTIV_SPACE - 2 * GATPOLY_CAP, 0.0,
                   FRONT_EDGE)
    inputs["squares"] = squares

    def band(key, distance):
        shapes = f"({joined(key, inputs[key])})"
        return f"({shapes}.sized({um(distance)}) - {shapes}.sized({-um(distance)}))"

    def grown(keys, distance):
        return f"({' + '.join(joined(key, inputs[key]) for key in keys)}).sized({um(distance)})"

    script = ("var allowed = (usable & _frame)"
              f" - {grown(['Activ'], ACTIV_TO_ACTIV)}"
              f" - {grown(['GatPoly', 'Cont'], ACTIV_TO_GATE)}"
              f" - {band('NWell', ACTIV_TO_WELL)} - {band('nBuLay', ACTIV_TO_WELL)}"
              f" - {grown(['TRANS'], ACTIV_TO_TRANS)}"
              f" - {band('PWellblock', ACTIV_TO_PWELL_BLOCK)}"
              f" - {grown(['Activ', 'GatPoly', 'Cont', 'pSD', 'nSDblock', 'SalBlock'], GATPOLY_TO_FRONT)}"
              f" - {band('NWell', GATPOLY_TO_WELL)} - {band('nBuLay', GATPOLY_TO_WELL)}"
              f" - {grown(['TRANS'], GATPOLY_TO_TRANS)}; "
              "_output(kept, squares.inside(allowed), false)")
    activ = run_tiles("Activ", inputs, script, {})
    squares, bars = pya.Region(), pya.Region()
    inset = um((ACTIV_SQUARE - GATPOLY_BAR) / 2)
    for polygon in activ.each():
        box = polygon.bbox()
        squares.insert(pya.Box(box.left + um(GATPOLY_CAP), box.bottom, box.right - um(GATPOLY_CAP), box.top))
        bars.insert(pya.Box(box.left, box.bottom + inset, box.right, box.top - inset))
    activ = squares
    top_cell.shapes(layer_index(LAYER["Activ"], FILLER)).insert(activ)
    top_cell.shapes(layer_index(LAYER["GatPoly"], FILLER)).insert(bars)
    print(f"fill_gds: Activ      {activ.count():8d} squares  {100 * activ.area() / die.area():5.1f}% of the die  "
          f"{time.time() - begun:5.0f} s")

layout.write(out)
print(f"fill_gds: wrote {out} in {time.time() - started:.0f} s")
