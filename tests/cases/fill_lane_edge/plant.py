# ----------------------------------------------------------------------------
# plant.py : lane fill shape at the lane's edge, beside a top wire
# ----------------------------------------------------------------------------
# Run as: klayout -b -r plant.py -rd gds=TOP.gds -rd top=kfp_top
#         -rd lane=kfp_lane -rd out=FOLDER [-rd layer=30]
# Writes FOLDER/clean.gds and FOLDER/planted.gds, the same window of the top
# without and with the planted shape, flattened into a cell fill_lane_edge.
import sys

import pya

WIRE_GAP = 0.42       # MFil.c, the spacing that the planted shape breaks
INSET = 0.05          # planted shape's distance inside the lane outline
SHAPE = (1.0, 2.0)    # MFil.a1 wide, along the edge
WINDOW = 10.0         # window half size around the shape
# Spots stay clear of the die edge, whose port pins and buffers a window
# would cut, which broke Pin.f_M4 in a window without the planted shape.
EDGE_CLEAR = 60.0

layer = int(globals().get("layer", "30"))

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
lane_cell = layout.cell(lane)
if top_cell is None or lane_cell is None:
    print(f"plant: FAIL, no cell {top} or {lane} in {gds}")
    sys.exit(1)
dbu = layout.dbu
drawn = layout.find_layer(layer, 0)
filler = layout.layer(layer, 22)


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# A top wire along a lane edge
# ----------------------------------------------------------------------------
# The wire must run outside the outline, closer to it than the fill space,
# and the lane must draw no wire of its own within that space of the spot.
def find_spot():
    lanes = [instance for instance in top_cell.each_inst() if instance.cell_index == lane_cell.cell_index()]
    wires = pya.Region(top_cell.shapes(drawn))
    lane_metal = pya.Region(lane_cell.begin_shapes_rec(drawn))
    die = top_cell.bbox().enlarged(-um(EDGE_CLEAR), -um(EDGE_CLEAR))
    for instance in lanes:
        outline = instance.bbox()
        near = wires.interacting(pya.Region(outline.enlarged(um(WIRE_GAP), um(WIRE_GAP)))).outside(pya.Region(outline))
        inverse = instance.trans.inverted()
        for polygon in near.each():
            wire = polygon.bbox()
            along_y = 0 <= wire.left - outline.right < um(WIRE_GAP) or 0 <= outline.left - wire.right < um(WIRE_GAP)
            along_x = 0 <= wire.bottom - outline.top < um(WIRE_GAP) or 0 <= outline.bottom - wire.top < um(WIRE_GAP)
            if along_y:
                low, high = max(wire.bottom, outline.bottom, die.bottom), min(wire.top, outline.top, die.top)
            elif along_x:
                low, high = max(wire.left, outline.left, die.left), min(wire.right, outline.right, die.right)
            else:
                continue
            place = low + um(0.5)
            while place + um(SHAPE[1]) <= high - um(0.5):
                if along_y:
                    x = outline.right - um(INSET) - um(SHAPE[0]) if wire.left >= outline.right else outline.left + um(INSET)
                    shape = pya.Box(x, place, x + um(SHAPE[0]), place + um(SHAPE[1]))
                else:
                    y = outline.top - um(INSET) - um(SHAPE[0]) if wire.bottom >= outline.top else outline.bottom + um(INSET)
                    shape = pya.Box(place, y, place + um(SHAPE[1]), y + um(SHAPE[0]))
                inside = shape.transformed(inverse)
                keep_out = pya.Region(inside.enlarged(um(WIRE_GAP) + 1, um(WIRE_GAP) + 1))
                if die.contains(shape.center()) and lane_metal.interacting(keep_out).is_empty():
                    return instance, wire, shape, inside
                place += um(0.25)
    return None


spot = find_spot()
if spot is None:
    print(f"plant: FAIL, no top wire on layer {layer} runs within {WIRE_GAP} um of a {lane} outline")
    sys.exit(1)
instance, wire, shape, inside = spot
window = shape.enlarged(um(WINDOW), um(WINDOW))
print(f"plant: wire {wire.to_dtype(dbu)} beside {lane} at {instance.bbox().to_dtype(dbu)}")
print(f"plant: shape {shape.to_dtype(dbu)} on {layer}/22, window {window.to_dtype(dbu)}")


# ----------------------------------------------------------------------------
# Window flattened
# ----------------------------------------------------------------------------
# Whole shapes that touch the window are taken, so that no wire or via is
# cut at its edge.
def write_window(path):
    clip = pya.Layout()
    clip.dbu = dbu
    cell = clip.create_cell("fill_lane_edge")
    for index in layout.layer_indexes():
        target = clip.layer(layout.get_info(index))
        iterator = top_cell.begin_shapes_rec_touching(index, window)
        while not iterator.at_end():
            item = iterator.shape()
            if item.is_box() or item.is_polygon() or item.is_path():
                cell.shapes(target).insert(item.polygon.transformed(iterator.trans()))
            iterator.next()
    clip.write(path)


write_window(f"{out}/clean.gds")

# The lane's own fill near the spot gives way to the planted shape, as if
# the lane had been filled without its edge space.
near = inside.enlarged(um(WIRE_GAP), um(WIRE_GAP))
for item in list(lane_cell.shapes(filler).each_touching(near)):
    lane_cell.shapes(filler).erase(item)
lane_cell.shapes(filler).insert(inside)
write_window(f"{out}/planted.gds")
print(f"plant: wrote {out}/clean.gds and {out}/planted.gds")
