# ----------------------------------------------------------------------------
# route.tcl : kfp_top global-route capacity
# ----------------------------------------------------------------------------
# Metal2 is kept light, since crowding it slows the detailed route most,
# though a little less than at the lane, for the columns beside the lanes'
# port groups. The image port crosses the 22.68 um channel between the eastern lanes,
# where Metal3 and Metal5 are the only horizontal layers under the lanes'
# TopMetal1, so these two keep more of their tracks than at the lane.
set_global_routing_layer_adjustment Metal2    0.55
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15
