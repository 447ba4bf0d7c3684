# ----------------------------------------------------------------------------
# pdn.tcl : kfp_top grid up to TopMetal2
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# Metal1 rails, TopMetal1 straps upright and TopMetal2 straps across. The
# TopMetal2 straps run out to the west and east die edges, where the chip
# feeds them, and the supply pins are made at their ends after the grid.
# TopMetal2 carries all the block's current in from those edges, so its
# straps are 4 um wide, just under the 5 um from which the kit asks 5 um of
# spacing. TopMetal1 at half the pitch of the lanes' straps halves the
# current through each via stack down to the spine's rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.60 -spacing 2.00
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 37.80 -offset 13.60 -spacing 2.00 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's supply pins are its TopMetal1 straps, joined from the
# TopMetal2 straps that cross it.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Turned, the SRAMs' Metal4 supply pins run across, so TopMetal1 straps
# cross them every 20 um and meet the TopMetal2 straps above.
define_pdn_grid -name srams -macro -cells [list $copy_master $table_master] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer TopMetal1 -width 2.20 -pitch 20.00 -offset 4.00 -spacing 2.00
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
