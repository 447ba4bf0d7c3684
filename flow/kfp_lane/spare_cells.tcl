# ----------------------------------------------------------------------------
# spare_cells.tcl : kfp_lane spare groups in band and strip
# ----------------------------------------------------------------------------
# The band between the banks and the strip east of them hold the lane's
# logic, so each gets its own grid of groups.
lassign [core_box] core_left core_bottom core_right core_top
set banks [instances_of $bank_master]
set bank_right [tcl::mathfunc::max {*}[lmap bank $banks {um [[$bank getBBox] xMax]}]]
set band_bottom [tcl::mathfunc::min {*}[lmap bank $banks {um [[$bank getBBox] yMax]}]]
set band_top    [tcl::mathfunc::max {*}[lmap bank $banks {um [[$bank getBBox] yMin]}]]

# The port group's capture registers and buffers pack the strip's east
# edge over the port span, where every port net turns west. A group there
# left the global route one track over at the north end of the span.
set port_zone [list [expr {$core_right - $spare_port_depth}] $core_bottom $core_right \
  [expr {[lindex $port_span 1] + $spare_port_depth}]]

set next_group [spare_grid band [list $core_left $band_bottom $bank_right $band_top] 0]
set next_group [spare_grid "east strip" [list $bank_right $core_bottom $core_right $core_top] $next_group \
  [list $port_zone]]
global_connect
puts "spare_cells: $next_group groups"
