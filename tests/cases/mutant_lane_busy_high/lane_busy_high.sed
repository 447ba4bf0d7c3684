# ----------------------------------------------------------------------------
# lane_busy_high.sed : lane busy held high by its first two terms
# ----------------------------------------------------------------------------
# Segment work and memory busy, stuck at 1 in the lane's busy, hold the lane
# clock gate open.
s/assign busy = segment_work | memory_busy | mac_busy;/assign busy = 1'b1 | mac_busy;/
