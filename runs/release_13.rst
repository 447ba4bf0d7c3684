===============================================
Release 1.3: smaller outlines at 70% utilization
===============================================

Release 1.3 is commit ``100edd4``. It is the function of release 1.2.1
laid out again from its RTL in outlines 18% smaller, at 70% placed
utilization, with a planned tree for the core reset. This record gives the
clean build of the release, its verdicts, and its figures against release
1.2.1. ``outlines_13.rst`` records the runs that set the outlines.

1 Clean build
=============

Commit ``100edd4`` was cloned into an empty folder, with the lock beside
it and an empty home folder, and ``make signoff THREADS=8`` ran there in
75 min 30 s with exit 0 (the CI command ran on another clone of the same
commit during its first 11 minutes). It built both levels from the RTL to
GDS and their hand-off views and gave the following verdicts::

    SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels, so every main figure lies
within 2% of ``signoff.csv``, which the whole runs of the working build
wrote (``signoff_kfp_lane.txt``, ``signoff_kfp_top.txt``). The die-area
goals passed in ``goals``. The following table gives the project's own
checks in the same run.

=========================  ======================================================
Check                      Result
=========================  ======================================================
check-scan                 PASS, chains of 4,160, 4,160, 4,160, 4,156 and 92
                           flops, each with its single 1 after its length
check-reset                PASS on the RTL and the routed netlists, 527 samples
check-flat-timing          PASS, setup +0.450 ns, hold +0.068 ns at worst
check-power                PASS, idle 1.91 mW, 1.3% of 146.75 mW full load
check-floorplan            PASS, lane 69.1%, top 70.1%, regions at most 71.5%,
                           four reset branches 34.5 to 35.8 um from the pins
check-channels             PASS, 22.68 um
check-withdrawn-final      PASS, 39 files name no withdrawn view
check-view-sdc             PASS, 16 rows within 0.086 ns of sign-off
check-views-top            PASS, port slacks within 0.101 ns, abstract equal
equivalence-top            EQUIVALENT (exit 0) in both steps
check-lane-clock           PASS, 12 of 12 runs
boundary-timing            PASS, rst_n 0.98 ns against 3.00 ns
check-antenna              PASS, 0 markers on the lane and on the top
=========================  ======================================================

``make compare-build`` held the clean build against the working build of
the recorded runs: every netlist, DEF and GDS is equal, byte for byte.

==================  ==================  ==================
File                kfp_lane            kfp_top
==================  ==================  ==================
1_synth.v           6506888abd6980a5    50c8e24cfe944301
final.v             1177e31c844bbbaa    603a6542d6071111
final.def           8b364159ebfb3aa4    8b0f797abc46fc1b
final.gds           fc9f137bc8a81ce6    6aae462a4e78a494
==================  ==================  ==================

``make signoff-release THREADS=8`` then applied the release bars to both
levels of the clean build in 28 min 3 s with exit 0::

    SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults

``.ci/run`` on a fresh clone of ``100edd4`` with an empty home folder
gave ``ci: PASS`` in 11 min 4 s at 8 threads. On the working build, whose
layouts are those above, ``make check-planted`` ran whole in 33 min 22 s,
and each of its 24 planted inputs failed as it must, the new
``reset_branch_far`` (337.7 um against 40) and ``boundary_budget_cut``
(rst_n 0.981 ns against a cut budget of 0.500 ns) included.

2 Against release 1.2.1
=======================

The following table gives release 1.3 against release 1.2.1 (commit
``fe224ef``, its clean build of ``release_121.rst``). Sign-off figures are
from the whole runs of each level, setup at slow_1p08V_125C, hold at
fast_1p32V_m40C and power at the typical corner over the workload window.
Utilization is the floorplan check's, standard-cell area over the free
core, on the placed and on the routed DEF (tree and repair cells counted,
fill left out). Global-route usage is the share of each layer's adjusted
capacity that the final global route takes. Boundary times are the top's
side of each lane port group at the slow corner, worst of the four lanes,
from ``make boundary-timing`` on sign-off's parasitics, against the lane's
budgets.

=====================================  ======================  ======================
Figure                                 Release 1.2.1           Release 1.3
=====================================  ======================  ======================
Die, lane                              1110.24 x 994.14 um     1008.48 x 899.64 um
                                       1,103,734 um2           907,269 um2
Die, top                               2839.68 x 2026.08 um    2568.48 x 1837.08 um
                                       5,753,419 um2           4,718,503 um2
Spine width                            600.00 um               532.32 um
Utilization, lane, placed / routed     52.4% / 55.2%           69.1% / 71.9%
Lane band, placed / routed             52.4% / 55.3%           69.1% / 72.0%
Lane east strip, placed / routed       52.5% / 55.1%           69.1% / 71.9%
Utilization, top, placed / routed      53.4% / 55.6%           70.1% / 72.4%
Top north half, placed / routed        53.0% / 55.6%           71.5% / 74.3%
Top centre, placed / routed            54.6% / 55.1%           69.8% / 70.0%
Top south half, placed / routed        53.2% / 55.8%           69.3% / 72.3%
Placed cells, lane (sign-off)          26,523                  25,883
Placed cells, top (sign-off)           39,228                  38,105
Placed cells, four lanes and top       145,320                 141,637
Cell area, lane / top                  432,929 / 549,614 um2   423,555 / 545,073 um2
Wire length, lane                      1.364 m                 1.175 m
Wire length, top                       2.209 m                 1.954 m
Global route, lane Metal2 to Metal5    33.5, 29.5, 34.8,       33.5, 32.2, 37.2,
                                       18.3%                   21.7%
Global route, top Metal2 to Metal5     23.9, 25.5, 43.0,       26.7, 29.5, 46.9,
                                       22.3%                   23.3%
Global route, top TopMetal1, 2         24.2, 0.27%             26.8, 0.24%
Setup WNS, lane / top                  +0.673 / +0.311 ns      +0.599 / +0.431 ns
Hold WNS, lane / top                   +0.048 / +0.100 ns      +0.027 / +0.111 ns
Flat timing, setup / hold              +0.384 / +0.092 ns      +0.450 / +0.068 ns
Clock skew, top                        0.071 ns                0.097 ns
Power, lane (sign-off)                 44.49 mW                42.00 mW
Power, block (sign-off)                224.27 mW               213.26 mW
Full-load power, flat, typical         195.35 mW               184.26 mW
Idle power, standard cells             2.15 mW, 1.4%           1.91 mW, 1.3%
IR drop, lane VDD / VSS                0.080% / 0.071%         0.155% / 0.089%
IR drop, top VDD / VSS                 0.318% / 0.314%         0.318% / 0.308%
Boundary rst_n (budget 3.00 ns)        3.28 ns                 0.98 ns
Boundary ray_valid, img_valid (4.25)   3.59 ns                 2.87 ns
Boundary ray_data (5.25)               2.16 ns                 2.29 ns
Boundary img_first, img_data (5.25)    3.81 ns                 4.08 ns
Boundary cnt_ready (5.25)              0.77 ns                 0.85 ns
Boundary ray_ready (5.65)              5.09 ns                 4.95 ns
Boundary img_ready (4.65)              3.87 ns                 3.74 ns
Boundary cnt_valid, cnt_data (5.20)    4.38 ns                 4.47 ns
=====================================  ======================  ======================

The die areas fall by 17.8% (lane) and 18.0% (top), and both levels place
within a point of 70%. The wire is shorter at both levels (14% and 12%),
and the top's setup slack rose by 0.12 ns because the sharing loop of
``siddon_setup`` is placed in a spine 189 um shorter. The lane lost 0.07 ns
of setup and 0.02 ns of hold, within its margins. The lane draws 6% less
and the block 5% less, with less wire and a smaller clock tree in each
lane (9.03 against 11.19 mW of clock power). The lane's drop nearly doubled
on ``VDD``, with the same current in a core 18% smaller and its TopMetal1
straps at the same pitch over fewer rows, and stays at a tenth of its 1.5%
share. The top's drop is that of release 1.2.1 within 0.01 points, as the
plan expected for straps fed at the die edges with their count per unit of
core height kept, so the grid was not widened. The planned reset tree took
the top's side of the lanes' ``rst_n`` from 3.28 ns, over its budget, to
0.98 ns. The image words reach the lanes 0.27 ns later than in release
1.2.1 and keep 1.17 ns of their budget. Their path, from the read pointer
of ``image_router`` through the word select to the lanes' port buffers,
was not examined further.

3 What was not checked
======================

Capture at speed, ATPG, fill and density were not run, as in release
1.2.1. The reset tree's root net was not analysed for noise (the layout
tool's report is in ``outlines_13.rst``, section 3).
