# ----------------------------------------------------------------------------
# route.tcl : kfp_lane global-route capacity
# ----------------------------------------------------------------------------
# Metal2 and Metal3 are kept light, since crowding them slows the detailed
# route most. At 8.0 ns the repair buffers left single edges one track over
# at 0.60 and 0.50 (beside the MAC and at the north end of the port group,
# where the edge gcell is narrow), so both hold back a tenth less. At 70%
# utilization in the smaller outline one Metal3 edge was one track over at
# 0.40, beside the third tracer at the band's east end, with 35% of Metal3
# used, so Metal3 holds back 0.35. With the spare groups placed, one Metal4
# edge at bank 1's north-east corner, where the band's nets turn south into
# the strip, was one track over at 0.15 with 40% of Metal4 used, so Metal4
# holds back 0.10.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
