# ----------------------------------------------------------------------------
# pdn.tcl : kfp_lane grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, which the top reaches
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 2.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The banks' supply pins run upright on Metal4, the VDD! ones only 38.8 um
# into the pin edge, so Metal5 straps cross them every 15 um and meet the
# TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -pitch 15.00 -offset 4.00 -spacing 2.00
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
