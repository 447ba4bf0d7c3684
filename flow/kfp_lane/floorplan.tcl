# ----------------------------------------------------------------------------
# floorplan.tcl : kfp_lane banks, keep-outs and ports
# ----------------------------------------------------------------------------
lassign $core_area core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Image banks
# ----------------------------------------------------------------------------
# Bank 0 lies against the north edge with its pins facing south, and bank 1
# is mirrored against the south edge with its pins facing north, so both pin
# edges face the band of logic between them.
set banks [instances_of $bank_master]
if {[llength $banks] != 2} {
  error "expected two $bank_master banks, found [llength $banks]"
}
lassign $banks bank0 bank1
set bank_height [um [[$bank0 getMaster] getHeight]]

place_macro -macro_name [$bank0 getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - $bank_height}]]
place_macro -macro_name [$bank1 getName] -orientation MX -exact \
  -location [list $core_left $core_bottom]
foreach bank $banks {
  $bank setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each bank and its halo, and any strip under the sliver limit beside a
# bank, get a hard blockage.
block_keepouts $macro_halo $sliver_limit

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# All ports sit on the east edge in the span next to the channel, one group
# for each interface, each in bit order. The clock port is placed with the
# clock gate.
set port_region "$port_edge:[join $port_span -]"
set interfaces {
  {ray_valid ray_ready ray_data*}
  {img_valid img_ready img_first img_data*}
  {cnt_valid cnt_ready cnt_data*}
  {rst_n test_mode scan_en scan_in* scan_out*}
}
set placed {clk}
foreach patterns $interfaces {
  set names [ports_matching $patterns]
  set_io_pin_constraint -pin_names $names -region $port_region -group -order
  set placed [concat $placed $names]
}
set others {}
foreach name [ports_matching *] {
  if {[lsearch -exact $placed $name] < 0} {
    lappend others $name
  }
}
if {[llength $others] > 0} {
  error "ports outside every interface group: $others"
}
