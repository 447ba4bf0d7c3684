==========================
Clean build of release 1.2
==========================

Release 1.2 is commit ``e9aca8d``. A fresh clone of that commit, with an
empty build folder and an empty home folder, ran ``make signoff
THREADS=8`` and then ``make signoff-release THREADS=8`` on the same build.

1 make signoff
==============

The run took 81 min 56 s. It rebuilt both levels of release 1.1, signed
them off, ran the own checks of 1.1, applied the ECO, signed off
``kfp_top_eco`` and ran the own checks on the ECO top. It ended with exit
0:

::

  SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS kfp_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO's synthesized netlist and routed DEF came out equal, byte for byte,
to those of the working build of the record run, and so did the top's
routed DEF of release 1.1. ``kfp_top_eco``'s record check held every
figure within 2% of ``signoff.csv``. The own checks on the ECO top gave the
following figures.

==============================  ==============================================
Check                           Result on the ECO top
==============================  ==============================================
Scan shift                      5 top chains, 4,160, 4,160, 4,160, 4,156 and 92
                                flops, each shifting exactly
Reset, four-state               passes on the patched RTL and the netlists
Flat timing                     setup +0.384 ns, hold +0.092 ns (fast), both
                                modes
Idle power                      1.4% of full load
Floorplan, channels             passes, channels 22.68 um
Withdrawn shape                 none in 43 files
View SDC                        passes
Views read back                 passes, largest port difference +0.097 ns
Equivalence                     RTL, patched synthesis, spliced netlist and
                                routed netlist, each step EQUIVALENT (exit 0)
==============================  ==============================================

2 make signoff-release
======================

The release runs on the same build took 30 min 58 s and ended with exit 0:

::

  SIGNOFF PASS kfp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kfp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS kfp_top_eco: 32 passed; not applicable: rebuilt, faults

Nothing stood open under the release bars, and ``tb/pending`` lists
nothing. Not run on this build: ``make check-antenna`` and ``make
check-planted``, which ``make signoff`` leaves out.
