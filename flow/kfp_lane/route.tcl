# ----------------------------------------------------------------------------
# route.tcl : kfp_lane global-route capacity
# ----------------------------------------------------------------------------
# Metal2 is kept light, since crowding it slows the detailed route most.
# At 0.65 one edge in the band between the banks overflowed by a track,
# and with Metal3 at 0.50 the lane placed for 8.0 ns overflowed one Metal3
# edge by a track at (806, 331).
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
