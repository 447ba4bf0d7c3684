==========================================
Closure of both levels and whole sign-off
==========================================

This record covers the builds from the stopped top sign-off run of flow
``98c60a9`` to the passing whole runs of both levels. The RTL is unchanged
at ``1b2e196`` throughout. The flow changes are in commit ``73ddd28``.

1 Top DRC findings
==================

The stopped top run of the earlier build had two rules with markers. Both
were traced in its marker databases and in the GDS.

``NW.b1`` (142 markers). The kit's SRAMs draw their n-well 0.225 um below
their pin edge, and NW.b1 wants 1.8 um to the n-well of another net. The
turned copies and the turned table face that edge east or west, where the
halo was 2 um and the legaliser put cells 1.86 um from the outline, so the
two wells stood 1.635 um apart. The top's halo across is now 3.0 um. The
top's whole run below has no NW.b1 marker.

``metal1_pin_Offgrid`` (8,192 markers). These are the four edges of 2,048
Metal1 pin shapes that lie 1 nm off the 5 nm grid in the kit's own
``RM_IHPSG13_1P_BLDRV`` cell, 512 in each lane's pair of 512x64 SRAMs. The
stopped run read the lane's layout in full, because the lane had not yet
passed a whole run on that GDS. Once it had, the top's run took the lane as
a black box, as it does the kit's macros, and no marker was left.

2 Scan outputs after reset
==========================

The four-state reset check failed on the netlists, since most chains end on
flops without reset and ``scan_out`` followed them. The top's run also
found ``scan_out[4]`` reading an ``hclk`` register with no scheme of
crossing. Each chain now reaches its port through an AND gate with
``scan_en``, placed beside the port, so in functional mode every scan output
is 0, as the RTL ties it. The scan shift check, the floorplan check and the
reset check on the routed netlists all pass with the gate in the chain.

3 Top global route
==================

The new halo and the scan gates moved the top's placement a little, and the
global route went over capacity by one track at the east spine edge, where
it had been near full before. The following table gives the builds that
followed, each judged at global route, in order.

====  =====================================================  ==================  =============================
No.   Change                                                 Over capacity       Where
====  =====================================================  ==================  =============================
1     3.0 um halo across the turned SRAMs, scan gates        4 on 4 edges        east spine edge, upright
2     spine edges held to half density beside port groups    0                   (img_valid lost its buffer)
3     port nets held, to keep the port buffers               36 on 14 edges      east channel, Metal3
4     instead, a buffer restored after an inverter too       42 on 21 edges      east channel mouth, Metal3
5     no cell in the first 40 um of each channel             12 on 12 edges      spine edges, upright
6     no cell in the spine edge beside each channel          9 on 9 edges        spine edges, upright
7     Metal2 and Metal3 hold back 0.25                       3 on 3 edges        spine edges, upright
8     regions at the mouths hold back 0.05                   277                 the regions' edge gcells
9     back to 0.35 and 0.30; no cell in either channel       9 on 9 edges        spine edges, upright
10    Metal2 holds back 0.25                                 3 on 3 edges        spine edges, upright
11    the image port's buffers kept at the channel's end     3 on 3 edges        spine edges, upright
12    Metal4 holds back 0.10                                 4 on 4 edges        spine edges, upright
13    diodes moved from the top into the lanes               1 on 1 edge         east spine edge
14    no cell in the spine edge beside each channel          0                   --
====  =====================================================  ==================  =============================

Builds 3, 8 and 12 were taken back. Build 8's region adjustments cut the
gcells that straddle a region's edge to two or three tracks.

Two loads explain the rest. The image port's 67 wires cross the east
channel on Metal3 and Metal5, and the repeaters that repair had set inside
it took the tracks at its mouth. A wire of 1.1 mm needs no repeater here
(about 55 ps on Metal3), so no cell is placed in either channel now, but
for the image port's buffers in its last 40 um at the east edge. Second,
the ray and image buses are broadcast to the lanes above and below each
channel, whose pins face each other across it, so every such net runs
upright at the spine's edge through the channel's height. Guide counts at
three heights showed 20 to 24 upright wires a gcell column over the 150 um
beside each edge, against about 10 in the middle of the spine and a
capacity of 22. The 988 antenna diodes that the top had set beside the
lanes' inputs stood in the same columns. Each lane now sets a diode beside
each of its own 247 signal inputs, which its abstract gives as diffusion
area on the pin, so the top needs none. With that, no cell beside the
channels in the spine, and Metal2 holding back 0.25, the route has no
overflow.

4 Results
=========

The following table gives both levels as routed by flow ``73ddd28``. Setup
is at slow_1p08V_125C and hold at fast_1p32V_m40C on extracted wires, from
the flow with the test pins free and from sign-off's whole runs.

=====================================  =================  =================
Figure                                 kfp_lane           kfp_top
=====================================  =================  =================
Cells, without fill                    25,909             37,747
Cell area (sign-off)                   429,100 um2        540,025 um2
Utilization placed                     52.2%              52.9%
Global-route overflow                  0                  0
Router violations                      0                  0
Setup WNS, flow                        +0.660 ns (1)      +0.410 ns
Hold WNS, flow                         +0.086 ns          +0.118 ns
Setup WNS, sign-off                    +0.969 ns          +0.357 ns
Hold WNS, sign-off                     +0.082 ns          +0.107 ns
Wire length                            1.31 m             2.17 m
Sign-off verdict                       SIGNOFF PASS       SIGNOFF PASS
=====================================  =================  =================

(1) from ``scan_en`` through the new gate to ``scan_out``, a path that the
functional mode holds at 0; the lane's worst register path has +0.97 ns.

The lane's whole run gave SIGNOFF PASS, 28 checks, at ``73ddd28``
(``signoff_kfp_lane.txt``). The top's whole run at ``837553d``, without
the kit's extra DRC rules, gave SIGNOFF PASS with 30 checks, DRC in
585 s. The run at ``edae178`` ran the extra rules as well and
gave SIGNOFF PASS with 30 checks, DRC in 1,124 s and the whole run in
about 25 minutes. After the bench was sharpened (``mutants.rst``), both
levels were run whole again at ``07352bf`` on the same layouts, with the
figures recorded in ``signoff.csv`` (``signoff_kfp_lane.txt``,
``signoff_kfp_top.txt``). Both runs took the lane and the
kit's SRAMs as black boxes in DRC and LVS, the lane on the strength of its
own passing run on the same GDS.

The project's own checks on the same layouts all pass: scan shift through
all four lane chains and all five top chains, the four-state reset on the
RTL and on both routed netlists, flat timing (setup +0.398 ns, hold
+0.102 ns, both modes at both corners), the idle power ratio (1.2%,
1.738 mW idle against 148.263 mW at full load), the floorplan and channels
(22.68 um), and the withdrawn-shape check. Each still fails on its planted
input (``make check-planted``).

5 Rebuild from a clean checkout
===============================

``make signoff THREADS=8`` was run on a fresh clone of ``a3ec5d7`` with an
empty home folder. It built both levels from synthesis to GDS and views in
the clone's own build folder, ran both whole sign-offs and then the own
checks, and took 52 min 42 s. Both levels gave SIGNOFF PASS, with every
figure within 2% of ``signoff.csv`` (record: 23 of 23 items at the lane,
24 of 24 at the top), and every own check passed. The netlists, DEFs,
abstracts and timing views were bit for bit those of the working build.
The top's GDS had the same content by KLayout's layout comparison, and
differed only in the dates written into its records.
