# ----------------------------------------------------------------------------
# clock.tcl : kfp_top clock port
# ----------------------------------------------------------------------------
# The core clock enters on the north edge at the spine's axis, so its tree
# runs down the middle of the spine to the four lane clock ports, which all
# lie next to the centre line.
set clock_x [expr {($spine_left + $spine_right) / 2.0}]
place_pin -pin_name clk -layer [lindex $pin_layers_v 0] -location [list $clock_x $die_height] \
  -force_to_die_boundary
