#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skip_flop.py : one design flop taken off its scan chain
# ----------------------------------------------------------------------------
# Usage: skip_flop.py PLACED.def NETLIST.v OUT.def OUT.v
# The flop after it on the chain takes the flop's own scan input instead,
# in both the DEF and the netlist, so the chain still shifts whole and one
# flop shorter.
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parents[1]), str(Path(__file__).resolve().parents[3] / "scripts")]
import spare_groups
from layout_edit import Def, Netlist, scan_links

source_def, source_netlist, out_def, out_netlist = sys.argv[1:5]
layout = Def(source_def)
netlist = Netlist(source_netlist)
spares = spare_groups.names(spare_groups.find(layout.masters(), spare_groups.Definition()))
links, net_of, instances = scan_links(layout, netlist, spares)

# A flop with a design flop on either side of it on the chain
loads = {load: driver for driver, load in links}
skipped = next(((driver, load) for driver, load in links if driver in loads), None)
if skipped is None:
    sys.exit(f"skip_flop: no two scan links in a row in {source_def}")
flop, successor = skipped

layout.connect(successor, "SCD", net_of[(flop, "SCD")])
layout.write(out_def)
netlist.connect(successor, "SCD", instances[flop][1]["SCD"])
netlist.write(out_netlist)
print(f"skip_flop: {flop} taken off its chain, {successor} now follows {loads[flop]}")
