# ----------------------------------------------------------------------------
# route.tcl : kfp_lane global-route capacity
# ----------------------------------------------------------------------------
# Metal2 and Metal3 are kept light, since crowding them slows the detailed
# route most. At 8.0 ns the repair buffers left single edges one track over
# at 0.60 and 0.50 (beside the MAC and at the north end of the port group,
# where the edge gcell is narrow), so both hold back a tenth less.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
