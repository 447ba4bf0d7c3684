#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_spare.py : one spare flop stitched into a scan chain
# ----------------------------------------------------------------------------
# Usage: chain_spare.py PLACED.def NETLIST.v OUT.def OUT.v
# The lowest-numbered group's first flop goes between two design flops of a
# chain, with the design flop's scan enable and clock, in both the DEF and
# the netlist. The chain stays whole and shifts, so only the spare rule can
# find it.
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parents[1]), str(Path(__file__).resolve().parents[3] / "scripts")]
import spare_groups
from layout_edit import Def, Netlist, scan_links

source_def, source_netlist, out_def, out_netlist = sys.argv[1:5]
layout = Def(source_def)
netlist = Netlist(source_netlist)
definition = spare_groups.Definition()
groups = spare_groups.find(layout.masters(), definition)
spares = spare_groups.names(groups)
spare = next((group.cells["flop_0"] for group in groups.values() if "flop_0" in group.cells), None)
links, net_of, instances = scan_links(layout, netlist, spares)
if spare is None or not links:
    sys.exit(f"chain_spare: {'no spare flop' if spare is None else 'no scan link'} in {source_def}")
driver, load = links[0]

# Spare between driver and load
chain_net = "spare_planted_chain"
layout.connect(spare, "SCD", net_of[(load, "SCD")])
layout.connect(spare, "SCE", net_of[(load, "SCE")])
layout.connect(spare, "CLK", net_of[(load, "CLK")])
layout.connect(load, "SCD", chain_net)
layout.connect(spare, "Q", chain_net)
layout.write(out_def)

pins = instances[load][1]
netlist.connect(spare, "SCD", pins["SCD"])
netlist.connect(spare, "SCE", pins["SCE"])
netlist.connect(spare, "CLK", pins["CLK"])
netlist.connect(spare, "Q", chain_net)
netlist.connect(load, "SCD", chain_net)
netlist.add_wire(load, chain_net)
netlist.write(out_netlist)
print(f"chain_spare: {spare} stitched between {driver} and {load} on {chain_net}")
