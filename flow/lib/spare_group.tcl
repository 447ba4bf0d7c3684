# ----------------------------------------------------------------------------
# spare_group.tcl : cells and ties of one spare group
# ----------------------------------------------------------------------------
# Every spare instance is named spare_<group>_<role>, and its tie nets
# spare_<group>_<tie>_net, since a netlist may not give a net and a cell
# one name. The flow, the floorplan check and the scan check find
# the groups by that name alone.
set spare_prefix spare_
set spare_pitch  150.0

# A group beside the reciprocal table's north edge left the top's global
# route one track over on Metal4 and TopMetal1 at the table's corner.
set spare_macro_clearance 20.0

# Role, cell, row of the group, and the tie that holds its inputs. Inputs
# go low, RESET_B goes high, so the flops sit in reset with their clock pin
# held low. Each tie holds at most eight pins.
set spare_group {
  {tie_high   sg13g2_tiehi      0 {}}
  {tie_low_0  sg13g2_tielo      0 {}}
  {flop_0     sg13g2_sdfrbpq_1  0 tie_low_0}
  {mux        sg13g2_mux2_1     0 tie_low_0}
  {tie_low_1  sg13g2_tielo      0 {}}
  {nand_0     sg13g2_nand2_1    0 tie_low_1}
  {nand_1     sg13g2_nand2_1    0 tie_low_1}
  {xor        sg13g2_xor2_1     0 tie_low_1}
  {buffer     sg13g2_buf_4      0 tie_low_1}
  {tie_low_2  sg13g2_tielo      1 {}}
  {flop_1     sg13g2_sdfrbpq_1  1 tie_low_2}
  {nor_0      sg13g2_nor2_1     1 tie_low_2}
  {nor_1      sg13g2_nor2_1     1 tie_low_2}
  {tie_low_3  sg13g2_tielo      1 {}}
  {aoi        sg13g2_a21oi_1    1 tie_low_3}
  {oai        sg13g2_o21ai_1    1 tie_low_3}
  {inverter_0 sg13g2_inv_2      1 tie_low_3}
  {inverter_1 sg13g2_inv_2      1 tie_low_3}
}
set spare_high_pins {RESET_B}
