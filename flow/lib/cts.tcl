# ----------------------------------------------------------------------------
# cts.tcl : clock tree and timing repair after it
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 3_place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at
# 8 sinks. Skew is bounded, because the tree builder otherwise spends skew
# on timing, which the port budgets cannot follow. Clock gates are never
# copied, so each stays where the floorplan put it.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -no_gate_clones {*}$cts_options
report_cts -out_file $reports/4_cts_tree.rpt

# Port delays now count from the registers' mean clock arrival, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup at the slow corner, then hold at both, with a margin that the
# SRAMs' inputs need at the fast corner.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_shared_pins] > 0} {
  hold_shared_segments $hold_shared_pins
}
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers $clock_ports $port_buffer
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
save_stage 4_cts
