==========================================
Both levels routed to GDS
==========================================

The flow ran from placement to GDS at both levels (flow ``98c60a9``, RTL
``1b2e196``): clock tree with at most 8 sinks a leaf cluster and 0.15 ns of
skew bound, the constraints read again with the tree built, setup and hold
repair in both modes, global route, antenna repair, fill, detailed route,
repair on extracted wires, and the KLayout merge. The lanes enter the top by
the routed lane's views, each timing view written with one corner loaded.

==========================================  ===============  ===============
Figure                                      kfp_lane         kfp_top
==========================================  ===============  ===============
Cells without fill                          25,728           38,885
Utilization placed, routed                  51.9%, 54.5%     49.2%, 51.0%
Setup / hold after the tree, before repair  +0.611 / -0.216  -0.014 / -0.118
Setup / hold routed, extracted              +1.122 / +0.083  +0.439 / +0.097
Global-route overflow                       0                0
Router violations                           0                0
==========================================  ===============  ===============

Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C, in ns. Before
repair the lane missed hold into the SRAM data inputs and the top missed
shift-mode hold by up to 1.67 ns on paths from ``hclk`` registers into the
response copies, whose clock arrives over 1 ns later; repairs that load the
shift constraints beside the functional ones mended both.

Three faults were found and fixed on the way. Rows left under a lane bank
gave two Metal1 shorts, so rows that cross a macro are now split. The router
let edges over their reduced capacity pass with a message only, which hid
260 tracks of overflow in the image port's channel; the stage now fails on
it, and Metal2, Metal3 and Metal5 were lightened where the port groups and
the channel need tracks. Sign-off found five lane-input nets with antenna
ratios of 219 to 451 that the router's own check passed, so the top puts a
diode beside every lane input (988 in all).

The lane's whole sign-off run passed every check but stale pending rows and
``test_mode``, which the lane never reads. The top's whole run was stopped
after 96 minutes in DRC. Its partial reports hold 142 ``NW.b1`` n-well
spacing findings in the spine and at least 8,192 ``metal1_pin_Offgrid``
findings, which were not analysed. Flat timing of the routed netlists with
both levels' parasitics passed at slow and fast in both modes (setup
+0.425 ns, hold +0.101 ns), and the idle standard-cell power was 1.3% of the
workload's (145.6 mW full, 1.85 mW idle, typical corner).
