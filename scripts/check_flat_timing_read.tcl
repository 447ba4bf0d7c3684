# ----------------------------------------------------------------------------
# check_flat_timing_read.tcl : both levels read flat with their parasitics
# ----------------------------------------------------------------------------
source $::env(KIT_TCL)
set corner $::env(CHECK_CORNER)

# Cells and macros of the corner. The lanes come as netlists, so their
# timing view is not read.
read_liberty $::kit(cell_lib_$corner)
foreach lib $::kit(kfp_top,macro_lib_$corner) {
  read_liberty $lib
}

# Lane netlist first, so that the top links its instances to it
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier kfp_top

# Top nets, then each lane's own under its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach lane $::env(CHECK_LANES) {
  read_spef -path $lane $::env(CHECK_LANE_SPEF)
}

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built $::env(CHECK_TREE_BUILT)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "CHECK nets [llength [get_nets -hierarchical *]]"
report_parasitic_annotation
