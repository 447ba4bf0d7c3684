#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_region.py : every spare group of one region removed
# ----------------------------------------------------------------------------
# Usage: drop_region.py LEVEL REGION PLACED.def OUT.def [--kit K --build B --flow F]
# The groups are found and placed in their regions by the floorplan check's
# own query, and removed with their tie nets.
import argparse
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parents[1]), str(Path(__file__).resolve().parents[3] / "scripts")]
import check_floorplan
import spare_groups
from layout_edit import Def

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("region")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--kit", default="build/kit")
parser.add_argument("--build", default="build")
parser.add_argument("--flow", default="flow")
arguments = parser.parse_args()

kit, design, macros, settings, lane_settings = check_floorplan.read_level(
    arguments.level, arguments.kit, arguments.build, arguments.flow, arguments.source)
definition = spare_groups.Definition()
groups = spare_groups.find({name: component["master"] for name, component in design["components"].items()}, definition)
regions = check_floorplan.level_regions(arguments.level, design, macros, settings, lane_settings)
boxes = {name: check_floorplan.placed_box(design["components"][name], macros) for name in spare_groups.names(groups)}
spare_groups.place(groups, boxes, regions)
dropped = [group for group in groups.values() if group.region == arguments.region]
if not dropped:
    sys.exit(f"drop_region: no spare group in {arguments.region} of {arguments.source}")

layout = Def(arguments.source)
cells = {name for group in dropped for name in group.cells.values()}
layout.remove_components(cells)
layout.remove_nets({group.name(role) for group in dropped for role in definition.tie_roles()})
layout.write(arguments.out)
print(f"drop_region: {len(dropped)} groups ({len(cells)} cells) removed from {arguments.region}, "
      f"groups {', '.join(str(group.index) for group in dropped)}")
