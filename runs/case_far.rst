==========================================
Case far: sub-rays whose extents sum high
==========================================

A one-line fault of ``siddon_setup`` passed every test of release 1.4.1.
This record gives the fault, why no earlier case showed it, the case that
now does, and the runs made with it. The RTL did not change.

1 Fault
=======

``siddon_setup`` forms the squared length of a sub-ray as the square of
the 18-bit sum of its three extents less twice the pair products
(specification, section 4.4, step 5). The square is split at bit 17 of the
sum, and the upper term is added only when that bit is set::

    sum_square = 36'(half_p[4][33:0]) + (sum_1[17] ? ({1'b0, sum_1[16:0], 18'b0} + 36'h4_0000_0000) : 36'd0);

With ``-`` in place of the ``+``, the 34 bits of L2 that the setup keeps
differ by ``sum_1[14:0] * 2^19`` whenever bit 17 is set, and the sub-ray's
weight factor and counts follow. The extents of a sub-ray sum to 2^17
(131,072, 4,096 voxels) only when the line spans more than 4,096 voxels
over the three axes together, which the position range of specification
section 4.1 allows (up to 65,535 on each axis). The sub-rays of every
earlier case come from the panels of the scanner model, and their sums
reach 25,920 at most (``model/gen_cases.py``'s points of each case:
workload 25,920, heavy 25,680, leads 25,520, the others less).

2 Case
======

``far`` (``model/gen_cases.py``, ``case_far``) holds 24 pairs in one bin
of sector (7, 8, 8). Each pair's crystals lie toward opposite corners of
the position range on a line through a random point of the sector, each
coordinate at 5/8 to all of the reach left after the largest sample
offset, so every sample point stays within the range and outside the
sector. A pair is kept only when none of its sub-rays misses the sector
and the extents of each sum to 2^17 or more. The 72 sub-rays sum to
138,519 to 169,534. The directed run takes the case after ``heavy``, on
all four lanes, and checks every count against the model's.

3 Runs
======

================================================  ============================================================
Run                                               Result
================================================  ============================================================
``directed``, project bench, RTL                  BENCH PASS, 900 us simulated
``directed``, project bench, fault planted        BENCH FAIL at 619,076.0 ns: ``cnt_data`` 06477a5b, expected
                                                  0a1a048b, for case far pair 0
``make check-planted-setup-square``               passes: directed fails first on a count of far
the same check with a plant that changes only a   fails: "directed passed"
comment
sign-off's bench group of the top, fault planted  SIGNOFF FAIL, 15 of 16 items: ``run/test=directed`` fails
(``signoff run --only bench`` on a clone of       at 619,076.0 ns, ``cnt_data`` 06477a5b, expected
``3a373c2`` with the fault)                       0a1a048b, for case far pair 0; the other eleven runs pass
================================================  ============================================================

4 Clean build
=============

On a new machine, with an empty build folder, ``make gds views`` and then
``make signoff THREADS=8 SIGNOFF="signoff run -j 8 --record"`` ran on
commit ``3a373c2``, the first with the case. The layout took about 10
minutes, and ``make signoff`` ended with exit 0 in 113 minutes, with other
runs beside it. It gave SIGNOFF PASS for ``kfp_lane`` (29 passed) and
``kfp_top`` (30 passed), and every own check passed. The top's bench
group passed 16 of 16 items with the case in ``directed``. The top's
mutant check kept the survivors of release 1.4.1, 21 and 95. The lane's
kept 96 and counted 4 and 8 as caught with the verdict "hung": with either
mutant, which holds the lane's clock gate open, ``reset_combo`` was cut off
at 1.63 ms of its 2 ms (116 lines, no failure printed), where the run
without a mutant took 2.1 to 2.3 s. Their catch rests on the check's time
limit, not on a port, and the README lists them as survivors still. The
verdict follows the machine's speed and load: CI's command on a fresh clone
of ``08dcaac`` counted 8 alone as caught and kept 4 and 96. Every
recorded figure equals that of the clean build of release 1.4.1, so
``runs/signoff.csv`` did not change:

==========================  ================  ================
Figure                      kfp_lane          kfp_top
==========================  ================  ================
Setup WNS, slow             +0.42333 ns       +0.18198 ns
Hold WNS, fast              +0.028033 ns      +0.10871 ns
Power                       43.225 mW         218.93 mW
Workload (M segments/s)     16.352            16.352
Rotating bins (M seg/s)     14.499            14.499
Latency, one pair           86 cycles         86 cycles
==========================  ================  ================

The lane's hold of +0.028033 ns is on the stream inputs at the fast
corner in the functional mode; the shift mode reads +0.057016 ns. The
glitch estimate of ``make check-control-nets`` flagged no net at global
route or on the final database of either level (top: 650 reset nets), and
no stage log of the build holds a crosstalk warning.

``make -k check-planted`` on the same build ended with exit 0 in 45
minutes, each of its 39 planted inputs failing as it must, the setup fault
of section 1 among them. CI's command (``.ci/run``) on a fresh clone of
``08dcaac`` with an empty home folder gave ``ci: PASS`` in 697 s, with the
top's bench group at 16 of 16 items.
