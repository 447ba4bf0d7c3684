# ----------------------------------------------------------------------------
# clock.tcl : kfp_lane clock gate beside the clock port
# ----------------------------------------------------------------------------
# The lane's one clock gate drives its whole tree and both banks. It is held
# next to the clock port, so the ungated stretch of the top's tree ends at
# the lane's edge.
set clock_port [[ord::get_db_block] findBTerm clk]
set gates {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] != 1} {
  error "expected one clock gate on clk, found [llength $gates]"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
place_near [lindex $gates 0] [expr {[um [$pin_box xMin]] - 12.0}] [um [$pin_box yMin]]
