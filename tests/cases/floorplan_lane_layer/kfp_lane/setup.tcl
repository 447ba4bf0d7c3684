# ----------------------------------------------------------------------------
# setup.tcl : lane settings with signals planted up to TopMetal1
# ----------------------------------------------------------------------------
source flow/kfp_lane/setup.tcl

# Planted fault: the lane may route signals on Metal1 to Metal5 only.
set max_routing_layer TopMetal1
