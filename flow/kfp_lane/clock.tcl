# ----------------------------------------------------------------------------
# clock.tcl : kfp_lane clock port and clock gate
# ----------------------------------------------------------------------------
# The clock port sits in the middle of the port span. The lane's one clock
# gate drives its whole tree and both banks, and is held right beside the
# port, so the ungated stretch of the top's tree ends at the lane's edge.
lassign $die_area die_left die_bottom die_right die_top
set clock_y [expr {([lindex $port_span 0] + [lindex $port_span 1]) / 2.0}]
place_pin -pin_name clk -layer [lindex $pin_layers_h 0] -location [list $die_right $clock_y] \
  -force_to_die_boundary

set clock_port [[ord::get_db_block] findBTerm clk]
set gates {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected one clock gate on clk, found [llength $gates]"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
place_near [lindex $gates 0] [expr {[um [$pin_box xMin]] - 12.0}] [um [$pin_box yMin]]
