# ----------------------------------------------------------------------------
# route.tcl : kfp_lane global-route capacity
# ----------------------------------------------------------------------------
# Metal2 is kept light, since crowding it slows the detailed route most.
# At 0.65 one edge in the band between the banks overflowed by a track.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
