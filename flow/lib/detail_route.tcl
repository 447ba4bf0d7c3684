# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route on the global routes
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 5_1_grt {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/$design/route.tcl
global_route -congestion_report_file $reports/5_2_congestion.rpt

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Hold into the SRAMs loses about 0.1 ns from the estimates to extraction,
# so timing is repaired once more on extracted wires, and the changed nets
# are routed again.
repair_on_extraction $routed_setup_margin $routed_hold_margin

# Clock, scan enable and test mode nets that couple a large share of their
# capacitance to one neighbour are spaced and routed again.
source flow/lib/control_nets.tcl
space_coupled_control_nets $control_coupling_share
extract_for_timing
report_stage_timing 5_2_route

detailed_route -check_only
check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route
