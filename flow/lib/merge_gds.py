# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/lib/merge_gds.py -rd design=D.def -rd top=T
#         -rd lyt=L -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd out=O
#         [-rd empty=REGEX]
import re
import sys
from pathlib import Path

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


lyt = Path(lyt).resolve()
technology = pya.Technology()
technology.load(str(lyt))
options = technology.load_layout_options

# The technology's map and LEF paths would count from the DEF's folder, so
# every path is given whole and no LEF is picked up beside the DEF.
lefdef = options.lefdef_config
lefdef.map_file = str(lyt.parent / Path(lefdef.map_file).name)
lefdef.read_lef_with_def = False
lefdef.lef_files = [str(Path(name).resolve()) for name in lefs.split()]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(str(Path(design).resolve()), options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# Cell layouts fill the placeholders that the DEF's components left. A
# block's layout brings its own copies of the cells, so a cell that is
# already drawn is kept as it is, and only placeholders are filled.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    layout.read(str(Path(name).resolve()), cell_options)

allowed = re.compile(globals().get("empty", "") or "^$")
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells without a layout, such as {' '.join(sorted(missing)[:10])}")

# Cells that the design does not use are dropped with the other top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(str(Path(out).resolve()))
print(f"merge_gds: wrote {out} with {layout.cells()} cells")
