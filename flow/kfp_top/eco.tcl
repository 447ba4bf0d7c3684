# ----------------------------------------------------------------------------
# eco.tcl : kfp_top repairs on the placed database
# ----------------------------------------------------------------------------

# Planned core reset tree, built before repair and held from it
reset_tree_build

# Port buffers, so that every switching port has a cell of its own
buffer_ports -inputs -outputs

# Slew, capacitance and fan-out, which also builds the scan enable tree
repair_design

# One tie cell for each constant pin, next to it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
