=====================================================
Release 1.2.1: resets, the event register and mutants
=====================================================

Release 1.2.1 is commit ``fe224ef``. It changes the testbench, the
assertions and the project's own checks of release 1.2, and no netlist, DEF
or GDS. This record gives the assertion fault and its fix, each new test
with what it covers and its planted failure, the mutant scores, and a clean
build of the release compared with one of release 1.2.

1 The held-point assertion across a reset
=========================================

``siddon_setup``'s ``point_held`` was a ``|=>`` property on ``lor_clk``
with ``disable iff (!rst_n)``. Verilator judges the disable condition only
at the property's own clock edges. A core reset that falls with the LOR
port idle while ``subray_gen`` holds a sub-ray clears the sub-ray's valid and
every term of the LOR gate's enable, so ``lor_clk`` stops through the reset
and the attempt begun at the last edge before it is judged at the first
edge after it. The reset sweep of release 1.2 kept a header waiting at the
port to keep the clock running.

The new cut-pair sweep (section 3) was built against the RTL of release 1.2
and stopped at::

  556362.6 ns: rst_n 6 cycles after crystal 1 of pair 0 of case small
  [558143000] %Error: siddon_setup.sv:794: Assertion failed in kfp_tb.dut.u_siddon_setup.point_held: 'assert' failed.

Run on past its errors, the old assertion failed in 8 of the sweep's 144
trials, at cycles 6, 7, 9 and 11 after crystal 1 for both kinds of reset.
These are exactly the cycles in which ``subray_gen`` holds a sub-ray
(crystal 1 at cycle C, crystal 2 at C+2, the sub-rays into the setup at
C+8, C+10 and C+12). At ``33ff27e`` ``point_held`` moved to the end of
``kfp_top``, sampled on the free-running ``clk`` with ``disable iff
(!core_rst_n)``. The core reset synchroniser holds ``core_rst_n`` low for
at least two ``clk`` edges, in which the sub-ray's valid is 0, so the first
judged edge after a release looks back at an antecedent of 0. The same
sweep passes.

Every other concurrent assertion was read for the same fault.
``image_memory``'s ``read_latency`` (``word_valid_q == $past(read_valid,
3)`` on the lane's gated clock) keeps its history across a reset. The lane
clock runs through a core reset, since the image memory's ready register is
low in reset, so a reset of the specified 80 ns flushes that history, but a
pulse of 2 ns, which the synchroniser still passes for two edges, failed it
at 143,817 ns in a private run of ``core_reset``. At ``3f37173`` it moved to
the end of ``kfp_lane``, sampled on ``clk`` and judged only when the three
edges before were out of reset, and the same run passes. ``bank_exclusive``,
``one_removal``, ``credit_bounds``, ``one_join_per_tracer``,
``length_fits``, ``crossings_follow``, ``queue_room``, ``no_overwrite`` and
``point_range`` are conditions or same-edge implications with no history,
so no attempt outlives its edge, and they stay as they were.

Assertions are simulation-only. The synthesized netlists came out equal to
those of release 1.2, byte for byte (section 8).

2 The event length
==================

The SAMPLE_INSIDE event register is one cycle long only because
``siddon_setup`` is busy in the cycle after it takes a sub-ray, which keeps
``lor_clk`` running. The release 1.2 patch now ends ``kfp_top`` with
``inside_event_length``, on ``clk`` with the core reset, which requires
``lor_clock_enable | scan_en`` whenever the event register is high. The
gate cell's latch follows its enable while ``clk`` is low and holds it from
the rising edge, so that sampled value decides whether the edge passes and
clears the register.

``make check-planted-assertions`` runs one bench run on each of three
planted copies and passes only when the run's first failure is the
assertion named. Its three messages::

  dropped_point  (subray_gen advances without ray_point_ready, workload run)
  [131556000] %Error: kfp_top.sv:529: Assertion failed in kfp_tb.dut.point_held: 'assert' failed.
  read_latency   (image word valid one cycle early, workload run)
  [131772000] %Error: kfp_lane.sv:223: Assertion failed in kfp_tb.dut.u_lane1.read_latency: 'assert' failed.
  event_length   (setup busy term left out of the LOR gate's enable while the event is high, directed run)
  [565996000] %Error: kfp_top.sv:539: Assertion failed in kfp_tb.dut.inside_event_length: 'assert' failed.

The event-length copy drops the busy term only while the event register
is high. With the term removed for good, the pipeline stalls before any
event is raised (``BENCH FAIL at 472813.3 ns: misses: no count for 30000
cycles with 2 counts pending`` in the directed run), which tests nothing.

3 Reset sweeps
==============

``reset_combo`` gains a cut-pair sweep in both benches. A lone pair enters
an idle pipeline, and ``rst_n`` alone (at 0.3 of the ``clk`` period) or
both resets (at 0.7) fall in every ``clk`` cycle from crystal 1's transfer
to the cycle before its count's, 72 cycles for pair 0 of case small, so 144
trials. Nothing is offered on any port from crystal 2 until the reset ends,
so the LOR clock gate is closed through the reset. After each release the
bench posts a read of ERROR in the first ``hclk`` cycle, which must end
OKAY with 0 or ERROR, reads ERROR again until the core answers and 8
``hclk`` cycles later, checks CTRL, COUNTS, STATUS and the lane maps, and
sees that no count leaves. After a reload the pair must give its count in
the same 72 cycles as before the sweep. The first read ended with an ERROR
response in each ``rst_n`` trial and OKAY in each trial of both resets.

``core_reset`` now has six cases, mid-traffic twice and image words 0, 1,
500 and 1023. Half offer the next load and bin through the reset, with the
reset in the high half of ``clk``, and half offer them in the first ``clk``
cycle after the release, with the reset in the low half, where the clock
gates' latches are open. In release 1.2 its sweep of a pair with a sample
point inside is the same cut-pair sweep, without the header that waited at
the port (pair 3 of case inside, 54 cycles, 108 trials).

The restrictions removed are the header waiting at the LOR port, beats
pushed one edge into the reset in ``core_reset`` (which kept the LOR and
image gates open), every reset falling at 0.4 of the period, ``rst_n``
alone in the inside sweep, its fixed window counted from the push, ERROR
read only after the reload had clocked ``lor_clk`` again, and the pair
after the reset left unchecked. Those that stay, and why, are in the
specification, section 8.2.

4 The event register's reset
============================

The event register is high only in the cycle after the inside sub-ray
passes into the setup. Every trial starts the pair into an idle pipeline,
and the equal-latency check shows that its timing is fixed, so exactly one
trial of each reset meets the register high. A register that kept its
event through ``rst_n`` would hold the AHB clock gate open and set ERROR
bit 3 at the third ``clk`` edge after the release, under two ``hclk``
cycles, so the second read 8 ``hclk`` cycles after the first answered one
sees it even where the first read came before it.

``make check-planted-event-reset`` runs the ``core_reset`` run of the
patched bench, from zeros, on a copy whose event register has no reset
(``tests/cases/event_flop_unreset``). ``inside_event_length`` fails first,
at the first ``clk`` edge after the release (678,793 ns), since the stale
event finds ``lor_clk`` stopped. The run goes on past assertion failures,
and the bench's own check then fails::

  check-planted: event_flop_unreset fails as it must
    BENCH FAIL at 679033.3 ns: rst_n 12 cycles after crystal 1 of pair 3 of case inside: ERROR reads 00000008 in the first access that the core answers after the reset

The same run on an unchanged copy passes.

5 Surviving mutants
===================

``runs/mutants.rst``, section 5, gives each survivor's test or trace.
``make check-lane-clock`` tells the lane's three survivors apart, and the
top's two give no difference at any port from zeros, all ones or three
random starts. The following table gives sign-off's mutant scores before
and after, in its own draw. Before is a clean build of release 1.2's
sources at ``8dfcc57`` for the lane and the top, and the record run of
``kfp_top_eco`` at ``3d93fc2``. After is the clean build of release 1.2.1
(section 8). Survivors counted by the project's own test are those that
``make check-lane-clock`` fails.

===========  ===================  ===================  ===========================  ==========================
Level        All, before          All, after           Control, before and after    Caught by own test
===========  ===================  ===================  ===========================  ==========================
kfp_lane     28 of 30 (93.3%)     28 of 30 (93.3%)     19 of 20 (95%)               survivors 4, 8 and 96
kfp_top      29 of 30 (96.7%)     29 of 30 (96.7%)     19 of 20 (95%)               none of 21 and 95
kfp_top_eco  29 of 30 (96.7%)     29 of 30 (96.7%)     19 of 20 (95%)               none of 21 and 95
===========  ===================  ===================  ===========================  ==========================

The survivors are the same in each run: 4, 8 and 96 at the lane, 21 and
95 at both tops.

6 Antennas in make signoff
==========================

``make signoff`` now runs the layer-by-layer antenna deck on the GDS of the
lane, the top and the ECO top and fails on any marker. The lane's and the
top's runs start in the background once their GDS exist and the ECO top's
once the ECO is built, each on a third of the threads rounded up, since a
top's run takes about half an hour. ``make check-planted-antenna-lane``
places the planted gate of ``tests/cases/antenna_upper_diode`` 300 um
outside a copy of the lane's GDS, and the lane's run then fails::

  check_antenna: kfp_lane, 32 rules, 6 markers
    Ant.b_Metal2              1
    ...
  check_antenna: FAIL, 6 antenna markers in kfp_lane

The message above is from a run by hand on a clean build of release 1.2.
``make check-planted-antenna-lane`` itself ran through make on the clean
build of release 1.2.1 after its release runs (section 8), and ended with
``check-planted: antenna_lane fails as it must`` and its
``Ant.b_Metal2 1`` line.

The clean build of release 1.2.1 (section 8) gave 0 markers on all three
GDS, in 9 min 46 s for the lane, 26 min 16 s for the top and 27 min 22 s
for the ECO top, at three threads each beside the sign-off runs.

7 Bench run time
================

Sign-off keeps the twelve runs under 40 s of simulation together. The
following table gives Verilator's wall time for each, from the bench runs
of the reset sweep's work at ``7dac1ef`` on a loaded machine, against those
of release 1.2.

====================  =========  =========  ==============  ==============
Run                   Top, 1.2   Top        ECO top, 1.2    ECO top
====================  =========  =========  ==============  ==============
reset_combo           0.271 s    1.607 s    0.304 s         1.502 s
core_reset            0.229 s    0.246 s    0.568 s         1.284 s
load_order            1.087 s    1.304 s    1.159 s         1.046 s
the other nine        2.31 s     2.23 s     2.33 s          2.69 s
all twelve            3.90 s     5.39 s     4.36 s          6.52 s
====================  =========  =========  ==============  ==============

``reset_combo`` now simulates 2.05 ms (0.415 ms before) and the patched
``core_reset`` 1.63 ms (0.77 ms). Coverage of the top stays at 99.307% of
lines and 98.398% of branches, the ECO top reads 99.312% and 99.317%, and
the lane 100% of both.

8 Clean build
=============

A fresh clone of ``fe224ef``, with an empty build folder and an empty
home folder, ran ``make signoff THREADS=8`` and then ``make
signoff-release THREADS=8`` on the same build. CI's own command, ``.ci/run``,
passed on another fresh clone of the same commit in 26 min 48 s, run at a
lower priority beside the first 30 minutes of that build.

``make signoff`` took 159 min 13 s and ended with exit 0. It took longer
than release 1.2's 82 minutes, because CI's run and the three antenna runs
shared the machine with it. Its three whole runs gave::

  SIGNOFF PASS kfp_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS kfp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS kfp_top_eco: 32 passed; not applicable: rebuilt, faults

The lock check of the lane's and the top's runs had nothing to compare,
because the clone's folder had no lock beside it until the ECO top's run
started; the lock was then given, and it passed in the ECO top's run and
in every release run. Every own check passed on both tops, including
``check-lane-clock`` (12 of 12 runs) and the three antenna runs (section
6). Each record check held the figures within 2% of ``signoff.csv``: setup
+0.673, +0.311 and +0.311 ns, hold +0.048, +0.100 and +0.100 ns, IR
0.080%, 0.318% and 0.318%, 29 cells added, 106 nets rerouted and 0.071 ns
of skew on the ECO top, as in release 1.2.

``make signoff-release`` then ran on the same build, in 50 min 8 s, and
ended with exit 0::

  SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS kfp_top_eco: 32 passed; not applicable: rebuilt, faults

Nothing stood open under the release bars, and ``tb/pending`` lists
nothing.

The following table compares the built files with a clean build of release
1.2's sources (a fresh clone of ``8dfcc57``, whose design files are those
of ``e9aca8d``), by ``make compare-build`` (``scripts/build_digest.py``).
Netlists and DEFs are compared byte for byte. A GDS stream carries the date
of its writing, so the raw files of two builds differ, and GDS are compared
with those dates set to zero. The first 16 hex digits of each sha256 are
given.

================================  ================  ================  =======
File                              Release 1.2       Release 1.2.1     Result
================================  ================  ================  =======
kfp_lane/1_synth.v                6506888abd6980a5  6506888abd6980a5  equal
kfp_lane/final.v                  624f698a9d87029e  624f698a9d87029e  equal
kfp_lane/final.def                a92d6fa150f27ed0  a92d6fa150f27ed0  equal
kfp_lane/final.gds                7749a11a8f9bb030  7749a11a8f9bb030  equal
kfp_top/1_synth.v                 b3d078df6cf7a441  b3d078df6cf7a441  equal
kfp_top/final.v                   a49ff726b57dcc6e  a49ff726b57dcc6e  equal
kfp_top/final.def                 2af4c8188a4d539f  2af4c8188a4d539f  equal
kfp_top/final.gds                 d299e1cff9f48c65  d299e1cff9f48c65  equal
kfp_top_eco/resynth/1_synth.v     50c8e24cfe944301  50c8e24cfe944301  equal
kfp_top_eco/1_synth.v             637de57bcec17789  637de57bcec17789  equal
kfp_top_eco/final.v               843f055282765a3a  843f055282765a3a  equal
kfp_top_eco/final.def             f51c08c57f24c117  f51c08c57f24c117  equal
kfp_top_eco/final.gds             79adb55b91e22c32  79adb55b91e22c32  equal
================================  ================  ================  =======

``make check-planted-digest`` compares a build with a copy of itself whose
lane GDS carries the planted antenna gate (section 6), and must fail. After
the release runs it ran through make on this build, with
``check-planted-antenna-lane`` before it, and failed as it must::

  check-planted: digest_lane_gds fails as it must
    kfp_lane/final.gds               7749a11a8f9bb030  b96d89446bd1df79  DIFFERENT

The same comparison, run by hand earlier between the release 1.2 build and
a copy of it with the planted lane GDS, gave the same line.


9 Testbench through make
========================

At ``81d1d8a``, ``make bench`` and the new ``make bench-eco`` both ran
their twelve runs with ``PASS`` in every one (1 min 4 s and 1 min 31 s),
the latter with the patched include folder and cases, since the make
include now takes the include folders from the design description.
``make check-planted-assertions`` and ``make check-planted-event-reset``
gave the messages of sections 2 and 4 again after the change. A design
description without include folders stops the include with ``bench: FAIL,
... gives no bench top, include folder or files``.

``make check-planted THREADS=8`` then ran whole, at ``7e069c4`` on the
clean build of release 1.2.1 (its layouts and views untouched, since no
input of theirs changed), in 37 min 17 s with exit 0. Each of its 22
entries failed as it must: ``equivalence_swapped_address``,
``scan_broken_chain``, ``reset_unreset_count``, ``power_busy_idle``,
``flat_timing_short_clock``, ``path_excerpt_bad``, ``pin_map_off_edge``,
the three planted assertions, ``view_sdc_bad``, ``views_late_arc``,
``views_missing_arc``, ``views_off_edge``, ``views_missing_pin``,
``event_flop_unreset``, ``antenna_upper_diode``, ``antenna_lane``,
``digest_lane_gds`` and the three survivor copies of the lane clock check,
with the messages of sections 2, 4, 6 and 8.

CI's command, ``.ci/run``, on a fresh clone with an empty home folder and
nothing else running, took 27 min 7 s at ``7d707a0``, with its three
sign-off bench runs in a row. At ``6bfa882`` ``make ci`` runs the model and
case checks of both sources, the three bench runs (at 5 threads each for
the default 8) and ``make check-lane-clock`` side by side, and the same
command passed in 11 min 31 s, with a load of up to 13 on the 15 cores. The
bench runs gave the same verdicts and survivors as before.

10 What was not run
===================

* ``make check-lane-clock`` runs on the RTL only, since its checker reads
  names inside the lanes, and it was not run on the patched sources of
  release 1.2, whose lanes are those of release 1.1.
* The two top survivors were run from random starts in private copies,
  whose builds were not kept.
* Capture at speed, ATPG, fill and density stay as release 1.2 left them.
