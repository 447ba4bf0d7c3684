#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_cell.py : one spare group loses one cell
# ----------------------------------------------------------------------------
# Usage: drop_cell.py PLACED.def NAME OUT.def
# The instance goes from the components and from every net that it was on.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from layout_edit import Def

source, name, out = sys.argv[1:4]
layout = Def(source)
master = layout.masters().get(name)
if master is None:
    sys.exit(f"drop_cell: no {name} in {source}")
layout.remove_components({name})
layout.write(out)
print(f"drop_cell: {name} ({master}) taken out of {source}")
