=============================================
Release 1.4: the tape-out database
=============================================

Release 1.4 is the design of release 1.3 with spare groups at both levels,
cures for the control nets that a neighbour's switching could upset, and
metal and front-end fill that meets the kit's density rules at the top. No
RTL, constraint, outline or port budget changed. This record gives the
clean build of the release, its verdicts, and its figures against release
1.3. ``tapeout_14.rst``, ``fill_14.rst`` and ``fill_timing_14.rst`` record
the runs that set the layouts.

1 Clean build
=============

Commit ``79e21a4`` was cloned into an empty folder, with the lock beside
it and an empty home folder, and ``make signoff THREADS=8 SIGNOFF="signoff
run -j 8 --record"`` ran there, so that the whole runs of both levels
wrote the recorded figures (``signoff.csv``) while they were judged. It
built both levels from the RTL to the filled GDS and their hand-off views,
ended with exit 0 in 118 min 41 s, and gave the following verdicts::

    SIGNOFF PASS kfp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run read the kit's density rules on its merged filled GDS
(``drc`` passed in 2,409 s with the density deck), and its ``levels``
check found the lane's run of the same GDS passing. ``record`` writes the
figures and compares none, so the record check first compares them in
``make signoff-release`` (section 2). The following table gives the
project's own checks in the same run, each of which passed. ``.ci/run`` on
a fresh clone of the record commit ``820c8e6`` with an empty home folder
gave ``ci: PASS`` in 11 min 9 s.

=========================  ======================================================
Check                      Result
=========================  ======================================================
check-scan                 PASS, lane chains of 833, 833, 833 and 832 flops, top
                           chains of 4,160, 4,160, 4,160, 4,156 and 92, with 382
                           spare flops in 191 groups apart and on no chain
check-reset                PASS on the RTL and the routed netlists, 527 samples
check-flat-timing          PASS, setup +0.331 ns, hold +0.081 ns at worst
check-power                PASS, idle 1.91 mW, 1.3% of 151.71 mW full load
check-floorplan            PASS, lane 71.0%, top 71.9% placed, regions at most
                           73.9%, 36 and 47 spare groups, reach 87.9 and 96.9 um
check-channels             PASS, 22.68 um
check-withdrawn-final      PASS, 39 files name no withdrawn view
check-view-sdc             PASS, 16 rows within 0.105 ns of sign-off
check-views-top            PASS, port slacks within 0.109 ns, abstract equal
equivalence-top            EQUIVALENT (exit 0) in both steps
check-lane-clock           PASS, 12 of 12 runs
boundary-timing            PASS, rst_n 1.09 ns against 3.00 ns
check-control-nets         PASS, no net flagged by the glitch estimate, no clock,
                           scan enable or test mode net over 0.25, 4 runs
fill-timing                PASS, setup with fill bounded at +0.386 ns (lane) and
                           +0.107 ns (top), hold unchanged or better
check-density              PASS, every layer within the kit's bounds
check-antenna              PASS, 0 markers on the lane and on the top
=========================  ======================================================

An earlier clean build of commit ``b0eb870`` gave the same verdicts and
the same netlists and DEFs, but failed ``check-view-sdc`` and
``check-views-top``. Both read the spare cells' open outputs as drivers
without parasitics (611 at the top) and their flops' tied clock pins as
unclocked, and commit ``79e21a4`` has both checks take the spare groups
apart by the same query as the scan checks. Every other own check passed
there, in 106 min 50 s.

The following table gives the density of each layer of the filled top from
``make check-density``, at the die and over lane 0's outline (the other
three lanes read within 0.4 points of it), against the kit's bounds. The
windows are 800 um wide at a step of 400 um.

=========  ==============  ==============  ===============  ===============  ============
Layer      Die, global     Die, windows    Lane 0, global   Lane 0, windows  Bounds
=========  ==============  ==============  ===============  ===============  ============
Activ      36.9%           36.1 to 38.3%   36.7%            37.1 to 37.7%    35 to 55%
GatPoly    19.5%           -               19.5%            -                15% or more
Metal1     44.0%           43.2 to 46.0%   43.3%            43.1 to 43.6%    35 to 60%
Metal2     37.6%           34.5 to 38.8%   37.4%            36.5 to 37.6%    35 to 60%
Metal3     38.8%           36.1 to 39.8%   38.8%            38.0 to 38.5%    35 to 60%
Metal4     43.6%           36.3 to 45.9%   44.2%            42.9 to 44.5%    35 to 60%
Metal5     51.3%           43.6 to 52.9%   51.9%            50.9 to 51.3%    35 to 60%
TopMetal1  39.3%           -               42.3%            -                25 to 70%
TopMetal2  42.1%           -               42.3%            -                25 to 70%
=========  ==============  ==============  ===============  ===============  ============

Window bounds are 25 to 65% for Activ and 25 to 75% for the metals. Activ
is the nearest to a bound, 1.9 points above its global minimum, and most of
it is the cells' own.

2 Release bars and the build compared
=====================================

``make signoff-release THREADS=8`` applied the release bars to both
levels of the working build, whose netlists, DEFs and GDS ``make
compare-build`` found equal to those of the clean build, every file::

    SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels, so every main figure lies
within 2% of ``signoff.csv`` as the clean build recorded it. On the same
working build ``make check-planted`` ran with ``-k``. Every planted input
failed as it must but two, and both were mended and run again on their own:
``check-planted-fill-edge``, whose clean window broke ``Pin.f_M4`` where
it cut an SRAM's supply pin and now runs the kit's metal filler rules
alone, and ``check-planted-views``, which met the spare cells' open
outputs before the view checks took them apart. The new planted inputs of
release 1.4 are the spare region, group, chain and map cases, the lane
fill at the edge, the unfilled lane's density, the weak reset root of the
control-net check and the short clock of the fill-timing check.

3 Against release 1.3
=====================

The following table gives release 1.4 against release 1.3 (commit
``100edd4``, its clean build of ``release_13.rst``). Sign-off figures are
from the whole runs of each level, setup at slow_1p08V_125C, hold at
fast_1p32V_m40C and power at the typical corner over the workload window.
Utilization is the floorplan check's, standard-cell area over the free
core, on the placed and on the routed DEF (spare, tree and repair cells
counted, fill cells left out). Global-route usage is the share of each
layer's adjusted capacity that the global route takes. Boundary times are
the top's side of each lane port group at the slow corner, worst of the four
lanes, from ``make boundary-timing`` on sign-off's parasitics, against the
lane's budgets.

=====================================  ======================  ======================
Figure                                 Release 1.3             Release 1.4
=====================================  ======================  ======================
Die, lane / top (um2)                  907,269 / 4,718,503     907,269 / 4,718,503
Spare groups, lane / spine             -                       36 / 47
Spare cells, four lanes and top        -                       3,438 (4 x 648 + 846),
                                                               9,798 um2 a lane and
                                                               12,792 um2 in the top
Utilization, lane, placed / routed     69.1% / 71.9%           71.0% / 74.6%
Lane band, placed / routed             69.1% / 72.0%           71.2% / 74.7%
Lane east strip, placed / routed       69.1% / 71.9%           70.6% / 74.3%
Utilization, top, placed / routed      70.1% / 72.4%           71.9% / 74.0%
Top north half, placed / routed        71.5% / 74.3%           73.9% / 77.1%
Top centre, placed / routed            69.8% / 70.0%           71.2% / 71.1%
Top south half, placed / routed        69.3% / 72.3%           70.9% / 73.2%
Placed cells, lane (sign-off)          25,883                  27,130
Placed cells, top (sign-off)           38,105                  38,971
Placed cells, four lanes and top       141,637                 147,491
Cell area, lane / top                  423,555 / 545,073 um2   439,277 / 556,865 um2
Wire length, lane                      1.175 m                 1.259 m
Wire length, top                       1.954 m                 1.986 m
Global route, lane Metal2 to Metal5    33.5, 32.2, 37.2,       34.3, 34.0, 37.1,
                                       21.7%                   23.8%
Global route, top Metal2 to Metal5     26.7, 29.5, 46.9,       24.9, 29.2, 44.2,
                                       23.3%                   24.2%
Global route, top TopMetal1, 2         26.8, 0.24%             30.6, 0.24%
Setup WNS, lane / top                  +0.599 / +0.431 ns      +0.423 / +0.287 ns
Hold WNS, lane / top                   +0.027 / +0.111 ns      +0.028 / +0.113 ns
Setup with fill, flow, lane / top      -                       +0.390 / +0.157 ns
Flat timing, setup / hold              +0.450 / +0.068 ns      +0.331 / +0.081 ns
Clock skew, top                        0.097 ns                0.126 ns
Power, lane (sign-off)                 42.00 mW                43.22 mW
Power, block (sign-off)                213.26 mW               218.14 mW
Full-load power, flat, typical         184.26 mW               189.19 mW
Idle power, standard cells             1.91 mW, 1.3%           1.91 mW, 1.3%
IR drop, lane VDD / VSS                0.155% / 0.089%         0.130% / 0.096%
IR drop, top VDD / VSS                 0.318% / 0.308%         0.319% / 0.314%
Boundary rst_n (budget 3.00 ns)        0.98 ns                 1.09 ns
Boundary ray_valid, img_valid (4.25)   2.87 ns                 2.92 ns
Boundary ray_data (5.25)               2.29 ns                 2.29 ns
Boundary img_first, img_data (5.25)    4.08 ns                 3.64 ns
Boundary cnt_ready (5.25)              0.85 ns                 0.91 ns
Boundary ray_ready (5.65)              4.95 ns                 4.85 ns
Boundary img_ready (4.65)              3.74 ns                 3.93 ns
Boundary cnt_valid, cnt_data (5.20)    4.47 ns                 4.45 ns
Glitch estimate, flagged nets          top 2 after global      none
                                       route (0.90 worst)
Clock, scan and test nets over 0.25    lane 1 (0.33)           none
Nets with the control-net rule         -                       4 lane scan enable nets
Density of the top, kit's rules        not run                 clean, Metal2 37.6%
                                                               global, 34.5% worst
                                                               window
=====================================  ======================  ======================

Both levels keep the outlines and goals of release 1.3 and place within
two points of 70%. The spare groups and the cures take 1.9 points of the
lane and 1.8 of the top, and the routed top's north half reaches 77.1%,
under its 78%. The lane draws 2.9% more, with 7% more wire and a clock tree
that the builder made of 209 ``sg13g2_buf_16`` where it used 108 (10.14
against 9.03 mW of clock power). The top's setup fell by 0.14 ns, on a
path of 43 stages in ``siddon_setup`` from ``select`` to ``crossing_q``,
and the lane's by 0.18 ns, on the recovery of its image word register from
``rst_n`` through the lane's repair-built reset buffers, both with margin. The trunk drivers put one more
``sg13g2_buf_16`` between the core reset and each lane, and the top's side
of the lanes' ``rst_n`` rose from 0.98 to 1.09 ns against its 3.0 ns budget.
The global route's Metal2 and Metal4 shares at the top fell because those
layers hold back less (floorplan, section 5.2).

4 What was not checked
======================

Capture at speed and ATPG were not run. No noise analysis of data nets
was run, and the layout tool's crosstalk repair of data nets stays off.
The coupling share of the clock, scan enable and test mode nets bounds a
glitch without the driver's pull. The fill's timing effect is bounded with
fill held at the supply in a copy of the routed database, not extracted
from the GDS fill. No change using the spare cells was made.
