# ----------------------------------------------------------------------------
# plant.py : planted antenna gate beside a level's layout
# ----------------------------------------------------------------------------
# Run by KLayout: klayout -b -r plant.py -rd level=GDS -rd planted=GDS
#                 -rd top=CELL -rd out=FILE.gds
# The planted cell is placed 300 um south-west of the level's origin, clear
# of every shape of the level, so the level's own nets are unchanged.
import pya

layout = pya.Layout()
layout.read(level)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"plant: no cell {top} in {level}")

planted_layout = pya.Layout()
planted_layout.read(planted)
source = planted_layout.top_cell()
if layout.cell(source.name) is not None:
    raise SystemExit(f"plant: {level} already holds a cell {source.name}")

target = layout.create_cell(source.name)
target.copy_tree(source)
top_cell.insert(pya.DCellInstArray(target.cell_index(), pya.DTrans(-300.0, -300.0)))

layout.write(out)
print(f"plant: {source.name} placed at (-300, -300) um in {top} of {out}")
