# ----------------------------------------------------------------------------
# global_route.tcl : global route, antenna repair and fill
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 4_cts {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/$design/route.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, so no detailed route starts on a
# congested design.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_routed

# Repair only where the global routes broke timing, then route the changed
# nets again.
lassign [scene_slack slow max] setup_worst
lassign [scene_slack fast min] hold_worst
if {$setup_worst < 0 || $hold_worst < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/5_1_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers go in before detailed routing, which then routes round them.
# Decap cells are left out, since they break the kit's Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
