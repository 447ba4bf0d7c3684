==============================
Surviving mutants of the bench
==============================

The mutant check of both levels passed before this work, with three
survivors at each level. Each survivor was traced to the behaviour it
changes at the ports of ``kfp_top``, and the bench got a test where such a
behaviour exists. The RTL is unchanged. Every mutant run below is of the
default draw, run with ``signoff run CONFIG -j 4 --only mutants``.

1 Survivors before
==================

The following table lists the survivors with the bench of commit
``07e3277``.

=====  ===  ==========================================================================  =======
Level  No.  Change                                                                      Draw
=====  ===  ==========================================================================  =======
top    16   ``segment_work`` inverted in ``segment_work | memory_busy``, lane 1 busy    all
top    21   ``u_request_sync.stage1`` of ``ahb_regs`` never reset                        all
top    95   ``p_valid`` of lane 2's MAC never reset                                     control
lane   4    ``close_d[0] | close_d[1] | close_d[2] | p_valid`` stuck at 1, MAC busy      all
lane   8    ``segment_work | memory_busy`` stuck at 1, lane busy                        all
lane   96   ``img_take | valid_d1 | valid_d2 | word_valid_q`` stuck at 0, memory busy    control
=====  ===  ==========================================================================  =======

The top's run at that bench was repeated here and gave the same three
survivors::

    PASS  mutants      2 of 2 items passed, 363 s
    all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The lane's survivors are those of the last whole run of the lane. Its
mutant run was not repeated at the old bench.

2 Tests added
=============

Two runs were sharpened. Neither adds a plusargs entry, so the bench still
has twelve runs.

``idle``
    After the idle window, the same lone pair is sent four times, each after
    a drain of 600 cycles, long enough for every lane clock to stop, and a
    check that STATUS reads IDLE and BIN_OPEN. The dispatcher's round-robin sends the four pairs to
    the four lanes in turn. The lanes are one design, so the run fails unless
    every lane takes the same number of cycles from crystal 1 to the count.

``one_lane``
    After the workload on lane 2, the workload is started again. After 20
    counts the count stream is stopped for 400 cycles, so that counts wait
    in lane 2's queue, and then ``rst_n`` is asserted. For 300 cycles after the release no count may leave, COUNTS
    must read 0, STATUS must read IDLE alone and LANE2 must hold nothing. The
    sector is then loaded again, and the first bin must give exactly its
    counts.

The new step of ``one_lane`` was shown to fail once on a faulty MAC. This
was a private copy in the build folder whose count queue level
``stored_q`` has no reset, run from zeros (``+verilator+rand+reset+0``) so
that the start-up is clean. The stale count is taken by ``collect`` after
the release, lane 2's in-flight count wraps, and the reload of lane 2 never
starts::

    327155.7 ns: rst_n asserted with 486 counts due from lane 2
    BENCH FAIL at 601000.0 ns: watchdog: test one_lane still running after 600000 ns (...)

With the count stream left running (an earlier draft of the step), the
queue was empty at the reset and the faulty MAC passed. The stall is there
for that reason.

3 Survivors after
=================

The following table gives the outcome for each survivor.

=====  ===  =============  ===================================================================
Level  No.  Outcome        Reason
=====  ===  =============  ===================================================================
top    16   caught, idle   lane 1 takes 73 cycles for the lone pair, lanes 0 and 3 take 72
top    21   survives       shortens only the core side's settle state after ``rst_n``
top    95   survives       the stale valid qualifies a sum that has its own reset
lane   4    survives       lane clock always on, power only
lane   8    survives       lane clock always on, power only
lane   96   survives       the last image word is written at the lane's next clock edge
=====  ===  =============  ===================================================================

Survivor 16 leaves the lane's clock running while the lane is idle, and
shuts it in the cycle after the first record of a segment is taken, because
the image memory still shows ready and the MAC is empty. With one record
every second cycle the lane misses one edge and takes the record a cycle
late. The old bench allowed any latency. The new step of ``idle`` sees the
difference between lanes::

    idle: lone pair 0 after a drain took 72 cycles
    idle: lone pair 1 after a drain took 73 cycles
    idle: lone pair 2 after a drain took 71 cycles
    idle: lone pair 3 after a drain took 72 cycles
    BENCH FAIL at 179575.2 ns: lone pairs after a drain took 72, 73, 71 and 72 cycles, not the same on every lane

Survivor 21 lets the first register of the request synchroniser sample the
request through the core reset. After the release the core side then leaves
its settle state one ``clk`` cycle sooner. No request can rise in that
window, because the bus side answers every access with ERROR until it has
registered its own synchronised copy of the core reset, over 40 ns (more
than four ``clk`` cycles) after the release. An access cut by the reset keeps the core side
in its settle state in both designs until the request falls.

Survivor 95 keeps ``p_valid`` through ``rst_n``. It only adds ``p_sum`` to
the accumulator, and ``p_sum`` is reset to zero, so a stale valid adds
nothing. The lane's clock also runs in reset, since the image memory's ready
register resets low and holds the gate open, and the first edge loads
``p_valid`` from the read pipeline, which is reset. The new step of
``one_lane`` passes on this mutant.

Survivors 4 and 8 hold the lane's clock gate open. Every lane register that
then takes extra edges either holds its value through its own enable or
samples a port (the shared record and image buses, ``cnt_ready``) whose
register is read only after a raw valid has opened the gate in the gated
design as well. The difference is power, which the bench cannot see at the
ports.

Survivor 96 lets the lane's clock stop while the last word of a load waits
in the port register. The word is written at the lane's next clock edge,
which is the edge that takes the next record or image word, so it is in
memory before any read. A core reset in between drops the word, but the
sector is then untrusted and is reloaded by rule.

As a cross-check, a private copy of the bench folded every ``clk`` cycle's
stream port values and every ``hclk`` cycle's AHB outputs into one
signature. It was built on the mutated designs of both runs, with the
``one_lane`` step of the earlier draft. Over all twelve runs, survivors 21
and 95 (top) and 4, 8 and 96 (lane) gave the same twelve signatures as the
design without a mutant. Survivor 16 changed nine of them.

The runs with the final bench gave these lines::

    kfp_top   PASS  mutants      2 of 2 items passed, 402 s
              all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
              control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
              survivor 21 (all): rtl/common/kfp_sync.sv:17: u_ahb_regs.u_request_sync.stage1 is never reset
              survivor 95 (control): rtl/lane/mac.sv:65: u_lane2.u_mac.p_valid is never reset
    kfp_lane  PASS  mutants      2 of 2 items passed, 154 s
              all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
              control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
              survivor 4 (all): rtl/lane/mac.sv:155: 'close_d[0] | close_d[1] | close_d[2] | p_valid' stuck at 1, in the logic of u_mac.busy
              survivor 8 (all): rtl/lane/kfp_lane.sv:209: 'segment_work | memory_busy' stuck at 1, in the logic of u_ports.busy
              survivor 96 (control): rtl/lane/image_memory.sv:110: 'img_take | valid_d1 | valid_d2 | word_valid_q' stuck at 0, in the logic of u_image_memory.busy

4 Run time and coverage
=======================

``signoff run signoff/kfp_top.toml -j 4 --only design,bench`` passed, 16
of 16 items in 55 s with the build. The twelve runs took 2.75 s of
simulation together by Verilator's wall times. ``--only coverage`` on the
top passed with 1003 of 1010 lines (99.307 %) and 430 of 437 branches
(98.398 %), as in the last whole run.

The changed bench was not run at gate level (``gatesim``) or in a whole
sign-off run of either level.

5 Release 1.2.1
===============

Sign-off's mutant check judges the testbench at the ports, and its draw is
unchanged in release 1.2.1. The three survivors of the lane change only
the lane's clock gating, which the ports do not show, so release 1.2.1
tells them apart with a check of its own that looks inside the lanes. The
two survivors of the top were run from random start states, which is
where an unreset register could show, and gave no difference at any port.

The following table gives the outcome for each survivor. The messages are
those that ``make check-planted`` printed at ``fe224ef``.

=====  ===  ===========================  ===================================================================
Level  No.  Test                         Outcome
=====  ===  ===========================  ===================================================================
lane   4    ``make check-lane-clock``    told apart: the copy fails the idle run with ``lane clock edge 3
                                         cycles after the last cycle of rst_n, with nothing held and no
                                         valid since``
lane   8    ``make check-lane-clock``    told apart: the same message
lane   96   ``make check-lane-clock``    told apart: ``image word 1023, taken at the port at 131460.0 ns,
                                         is not written: the lane clock gave no edge in the next cycle``
top    21   random starts                survives, no port differs
top    95   random starts                survives, no port differs
=====  ===  ===========================  ===================================================================

``make check-lane-clock`` runs the twelve runs of the top's testbench with
a checker bound into each lane (``tb/kfp_tb_lane_clock.sv``). The checker
holds the lane to the gating rule of the specification, section 3. With
no valid on its ports and every taken segment's count taken, the lane clock
gives one edge after the lane's last port transfer and two after ``rst_n``,
and none after that until a valid rises. It also requires each image word
on its bank's pins (enable, write, address and data) before the edge after
its transfer. The planted copies carry each mutation as a sed script in
``tests/cases/mutant_*``. Sign-off's bench may not look inside the design,
so sign-off's own notes still list survivors 4, 8 and 96.

For survivors 21 and 95 a private copy of the RTL carried each mutation in
its one instance. Each ran all twelve runs from five starts, from zeros,
from all ones and from Verilator's random start with seeds 1, 2 and 3, 60
runs a mutant, all of them passing. Every change of ``lor_ready``,
``img_ready``, ``cnt_valid`` and ``cnt_data`` on ``clk`` and of ``hrdata``,
``hreadyout`` and ``hresp`` on ``hclk`` equalled that of the unchanged
design from the same start.

Survivor 21. ``stage1`` of the request synchroniser runs on the
free-running ``clk``, so the mutant samples ``request`` at every edge of a
reset and its start value lasts only to the first edge. ``request`` was 0
at each of the 1,135 releases of those runs, because the bus side holds it
low while the core is down. The design's synchronised request falls after
the second edge after the release and the mutant's after the first, so
``ahb_core_side`` leaves its settle state one cycle sooner. The bus side
raises no request until it has the core's release back, three ``hclk``
edges later, and the earliest request after any release came 9 ``clk``
edges after it.

Survivor 95. The lane's clock runs through a core reset, because the image
memory's ready register is low in reset, so ``p_valid`` is loaded from the
reset read pipeline at the first edge in reset. Every release came after at
least 10 lane edges in reset, with ``p_valid`` at 0 in both designs, and a
stale 1 would only add ``p_sum``, which is reset to 0.

The specification gives no behaviour at the ports after a reset of its
minimum length that these two change, so they stay listed as survivors.
Verilator's random-start options are usable in a sign-off bench run, since
it takes the last of each option and the gate-level runs append their own,
but a run from a random start does not catch either mutant, so none was
added. The mutant scores of the sign-off runs of release 1.2.1 are in
``release_121.rst``.
