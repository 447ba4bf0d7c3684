# ----------------------------------------------------------------------------
# mac_busy_high.sed : MAC busy held high by its pipeline term
# ----------------------------------------------------------------------------
# The close and product valids of the MAC's busy, stuck at 1, hold the lane
# clock gate open.
s/assign busy = close_d\[0\] | close_d\[1\] | close_d\[2\] | p_valid | /assign busy = 1'b1 | /
