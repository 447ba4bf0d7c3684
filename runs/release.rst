======================================
Release runs and the release 1.0 build
======================================

Both levels had passed whole sign-off runs at ``07352bf`` on the layouts of
flow ``73ddd28``. The limits then gained the outlines frozen at RTL freeze
as goals on die area (1,104,000 um2 for the lane, 5,754,000 um2 for the
top), and the review of the repository (R3-1 to R3-7 of the design review)
changed the flow, the hand-off views and the records. This record gives the
runs that followed.

1 Flow after the review
=======================

Two flow changes came from the review. The routed repair and the timing
extraction now go through the hook file in tools/, and the routed repair
carries a setup margin of 0.06 ns (it had none) to cover what sign-off's
scaled extraction reads worse than the flow's own. The gap was measured on
the same endpoints of the ``73ddd28`` layouts: 0.050 ns (lane, 1.019 against
0.969 ns) and 0.057 ns (top, 0.414 against 0.357 ns) of setup, and 0.004
and 0.011 ns of hold, under the 0.03 ns hold margin. The flow was rebuilt
from synthesis at ``5621757``. Since both levels' routed slack already
exceeds the margins, the repair did nothing more, and the DEFs, GDS,
netlists, Liberty views, abstracts and SPEF came out identical, byte for
byte, to those of ``73ddd28``. Only the view SDC changed, as R3-1 asked.

2 Whole runs with the new limits
================================

``signoff run --record`` ran on both levels at ``0f4d0cd``, the lane in 13
minutes and the top in 18 at 8 threads. The following lines are from the
runs (``signoff_kfp_lane.txt``, ``signoff_kfp_top.txt``)::

    PASS  goals        1 of 1 items passed, 0 s            (lane: 1.1037e+06, at most 1.104e+06)
    SIGNOFF PASS kfp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed, 0 s            (top: 15.39 at least 14.7; 5.7534e+06, at most 5.754e+06)
    SIGNOFF PASS kfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every recorded figure equalled the one in ``signoff.csv`` before, so the
file did not change.

3 Release runs
==============

``signoff run --release`` ran on both levels at ``d21a5ac``, on the same
layouts. A release run compares the figures with ``signoff.csv`` and, at
the top (over 10,000 cells), leaves out the kit's extra DRC rules, which
the whole run above had passed.

The lane's run took 8 minutes and the top's 11 at 8 threads. Both compared
all their figures with ``signoff.csv`` and passed
(``release_kfp_lane.txt``, ``release_kfp_top.txt``)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults

Nothing failed, so nothing was fixed or listed. ``make check-view-sdc`` on
these runs' reports passed all 16 rows, as in the integration notes,
section 1.

4 What the runs left unchecked
==============================

The runs' notes say what they did not judge. The top's DRC did not check
density, and no fill was inserted. The top's LVS and DRC took the lanes as
black boxes that had passed on the same GDS, and the kit's SRAMs as the
kit's. Equivalence of the RTL against the routed netlist rests on random
simulation (20,000 cycles) for 494 of 11,664 compare points of the top,
mostly registers of the setup's arithmetic, with the eight address pins of
the reciprocal table among them. The crossing check did not
search the shift mode. Power is measured at the typical corner without
glitches. The integration notes, section 9, list what the hand-off views
leave unchecked.

5 Worst paths and next steps
============================

``paths_kfp_lane.txt`` and ``paths_kfp_top.txt`` give the five worst
setup and hold paths of each mode. Three sets of paths bound the design.

The top's worst setup path, +0.357 ns at the slow corner, runs from the
setup's ``y1_q`` registers through 46 stages to the reciprocal table's
``A_ADDR`` pins. Two hold delay cells in front of the macro take 1.0 ns of
it (0.34 and 0.66 ns). They serve the short path from the AHB address
holding register through the table's address select, which in scan shift
holds by +0.107 ns at the fast corner and is the top's worst hold. The next
step would be to put that delay on the AHB branch ahead of the address
select, with ``insert_buffer -load_pins`` on the select's table-address
input, which would give the functional path back about 1 ns.

The lane's worst hold, +0.082 ns at the fast corner, lies on ``ray_data``
inputs that go through an input buffer straight into their port registers,
against a minimum input delay of 0. In flat timing, with the top's
dispatch registers driving them, the same paths hold by more (+0.102 ns is
the flat worst). The next step would be a larger hold margin on the lane's
input ports alone, which the 5.1 ns input budget leaves room for.

The lane's worst setup path, +0.969 ns, is a tracer's step from
``next_q`` to ``s1_length`` through 43 stages, the three-way minimum and the
length select. The launching flop's clock-to-output of 0.44 ns is its
largest stage. Nothing needs to be done there at 8.5 ns.

6 Release 1.0 build
===================

Release 1.0 is commit ``f8333d7``. ``make signoff`` ran once on a fresh
clone of it, with an empty build folder and an empty home folder, at 8
threads (``THREADS=8``), and ``make signoff-release`` followed on the same
build. ``release_build.txt`` holds the lines of both. The following table
gives what they did.

====================================  ==========  ==============================================
Step                                  Time        Result
====================================  ==========  ==============================================
``make signoff``: both levels to      48 min 19   SIGNOFF PASS at both levels, every own check
GDS and all views, whole sign-off     s           passes
of both, the project's own checks
``make signoff-release``              18 min 7 s  SIGNOFF PASS at both levels
====================================  ==========  ==============================================

The clone lay outside the folder that holds the specification's limits, so
the whole runs gave the lock check as not applicable. For the release runs
that folder was linked beside the clone, and the lock check passed at both
levels.

The build was compared with the working build of section 2. The
synthesized and routed netlists, DEFs, abstracts, Liberty views of every
corner, SPEF and view SDC of both levels are identical byte for byte. The
GDS files differ only in their time stamps, and KLayout's layout comparison
found them identical. Every one of the 43 figures that both runs and
``signoff.csv`` hold is equal to the recorded one within its six digits,
and the record check passed at both levels (23 and 24 figures). The own
checks gave the same figures as before: flat timing +0.398 ns setup and
+0.102 ns hold, idle power 1.2% of full load (1.742 of 183.576 mW in all,
1.738 of 148.263 mW of standard cells), 4 lane and 5 top chains shifted,
and all 16 view SDC rows within 2% of the period.
