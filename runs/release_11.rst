==================================
Release 1.1 build and release runs
==================================

Release 1.1 is commit ``131ea11``. Both levels had passed whole sign-off
runs with ``--record`` at ``753140d`` on the layouts of flow ``b536456``
(``signoff_kfp_lane.txt``, ``signoff_kfp_top.txt``), and ``131ea11`` adds
only records to that commit. This record gives the clean build of
``131ea11`` and the release runs on it.

1 Clean build
=============

A fresh clone of ``131ea11`` was built with an empty build folder and an
empty home folder, at 8 threads, by one command::

    make signoff THREADS=8

It built both levels from RTL to GDS and every hand-off view, ran the whole
sign-off of the lane and then of the top, and ran every own check, in
3,204 s (53 min 24 s), with exit status 0. The following table gives its
results.

==============================  ==========================================================
Step                            Result
==============================  ==========================================================
Sign-off, kfp_lane              SIGNOFF PASS, 30 passed (record compared)
Sign-off, kfp_top               SIGNOFF PASS, 31 passed (record and levels compared)
check-scan                      4 lane and 5 top chains shift
check-reset                     passes on RTL and on the routed netlists
check-flat-timing               setup +0.384 ns, hold +0.092 ns, both modes
check-power                     idle 2.15 mW, 1.4% of 157.87 mW full load (195.35 mW)
check-floorplan                 passes, lane 52.4% and top 53.4% placed
check-channels                  22.68 um, no logic cells in the channels
check-withdrawn-final           39 files name no withdrawn view
check-view-sdc                  16 of 16 rows within 2% of the period, largest 0.119 ns
check-views-top                 passes in 67 s, ports within 0.097 ns, abstract equal
equivalence-top                 RTL = synthesized, synthesized = routed (EQUIVALENT)
==============================  ==========================================================

The clean build's routed DEFs, netlists, abstracts, Liberty views and view
SDC of both levels are byte-identical to those of the working build on which
the record runs were made, and sign-off's figures equal the recorded ones.

2 Release runs
==============

``make signoff-release THREADS=8`` on the same build then ran
``signoff run --release`` on the lane and then on the top, in 1,215 s
(20 min 15 s). Both gave SIGNOFF PASS, the lane with 30 checks and the top
with 31, with the lock and the record compared and no open item
(``release_11_kfp_lane.txt``, ``release_11_kfp_top.txt``). Their figures
are the recorded ones: lane setup +0.673 ns and hold +0.048 ns, top setup
+0.311 ns and hold +0.100 ns, IR drop 0.080% and 0.071% (lane) and 0.318%
and 0.314% (top) at 44.49 mW and 224.27 mW over the workload window, and
16.352 M segments/s. The top's release DRC ran without the kit's extra
rules, as sign-off does for a release of over 10,000 cells, and did not
check density. The whole run of the top in the same build ran them and
passed.

3 What the runs left unchecked
==============================

The runs' notes say what they did not judge. The top's DRC took the lanes
as black boxes that had passed on the same GDS, and the kit's SRAMs as the
kit's. Sign-off's RTL check leaves 488 of the top's 11,664 compare points
on 20,000 random cycles, which ``make equivalence-top`` proves in two
steps with the crossings and scan mode left out (``equivalence.rst``).
Power is measured at the typical corner without glitches. Fill, density,
capture at speed and ATPG were not run. A stricter, layer-by-layer form
of the kit's antenna deck was run later on a rebuild of the same layouts
and gives no marker at either level (``antenna.rst``).

4 Rebuild on a new machine
==========================

The machine was replaced after the release, with 15 cores and 47 GB of
memory, and none of the earlier builds was kept. A new checkout of
``baaa727``, which changes only records and documents after ``131ea11``,
was built with an empty build folder, at 8 threads::

    make signoff THREADS=8
    make signoff-release THREADS=8

``make signoff`` took 3,002 s (50 min 2 s) and passed every step of the
table in section 1, with SIGNOFF PASS at both levels (lane 30 checks, top
31). All 43 figures that sign-off shares with ``signoff.csv`` equal the
recorded ones to six digits, and the own checks gave the figures of
section 1 (flat +0.384 / +0.092 ns, idle 1.4% of 157.87 mW, view SDC
largest difference 0.119 ns, view read-back in 46 s). ``make
signoff-release`` then gave SIGNOFF PASS at both levels in 1,203 s
(20 min 3 s), with the lock and the record compared. The one figure that
moved is not a design figure: sign-off's RTL check left 494 of the top's
11,664 compare points to random cycles in both runs of this build, against
488 in the record runs, and ``make equivalence-top`` proved the top
equivalent in both steps again.

The timing views were checked after the notes on the flow were corrected
to say that a partition's Liberty views must each be written with one
corner loaded. The flow already writes them so, and the clock-to-output of
``cnt_valid`` at the smallest load reads 2.13, 1.36 and 0.91 ns in the
lane's slow, typical and fast views (top 3.55, 2.23 and 1.46 ns). The top's
sign-off times the lanes from these views, and its fast hold (+0.100 ns)
agrees with the flat check's (+0.092 ns), which reads both netlists.

The layer-by-layer antenna deck was run on this build too (``antenna.rst``)
and gives no marker at either level.
