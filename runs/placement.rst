==========================================
Both levels placed
==========================================

The flow ran from a clean export at ``3316471`` (RTL ``76927b6``, three
sub-rays) through synthesis, floorplan, scan flop swap, power grid and
timing-driven global placement with scan chains stitched by location, at
both levels. Timing is at slow_1p08V_125C with 5% derates, 0.25 ns setup
uncertainty, ideal clocks and placement parasitics. The top is timed against
the lane's placed timing view.

=======================  ===========================  ===========================
Figure                   kfp_lane                     kfp_top
=======================  ===========================  ===========================
Die (um)                 1110.24 x 994.14             2839.68 x 2026.08 (1.40:1)
Cells after synthesis    22,494                       33,658
Cells after placement    25,209                       37,033
Utilization              52.1%                        52.0%
Worst region             band 52.4%                   centre 52.8%
WNS / TNS (ns)           +0.698 / 0                   -0.241 / -1.834
Worst path               MAC weight to product sum    inside siddon_setup, 43 cells
=======================  ===========================  ===========================

The placed total is 4 x 25,209 + 37,033 = 137,869 cells. The plan's lane of
1075 x 875 um and spine of 350 um could not hold the measured design at 52%,
so the lane was drawn at 1110 x 994 um and the spine at 600 um, with the top
kept at 1.40:1. The floorplan check passed at both levels and failed, as it
should, on its planted bad input and on a lane with bank 1 flipped.

The top's worst slack lies within the 0.43 ns allowed at placement. It sits
in ``siddon_setup``'s entry pick and spans, which the setup's author had
measured at 0.05 ns of margin by layout estimate.

Not run: clock tree, routing, extraction, hold at the fast corner.
