==============================
Antennas judged layer by layer
==============================

Sign-off's antenna check and the kit's antenna deck both pass at both
levels. The kit's deck, however, judges a whole net against the limits for
a gate with a protection diode (Ant.e, a ratio of 20,000) as soon as any
diffusion lies on the net. A lane output that drives a gate in the top, or
a top net into a lane, reaches its driver only through the metal that
crosses the lane's edge, often on Metal4 or higher. The lower layers of the
gate's side are etched before that join exists, so the deck can pass a gate
that is charged through them with no diode at all.

1 The check
===========

``make check-antenna`` writes a stricter form of the installed antenna deck
into the build folder (``scripts/antenna_deck.py``) and runs it in KLayout
on each level's merged GDS. In that form each layer's area counts towards
the cumulative ratio only while the gate's net, as joined up to that layer,
holds no diffusion of more than 0.16 um2, and every net is judged against
the limits for a gate without a diode (Ant.b 200, Ant.d 20).
``scripts/check_antenna.py`` fails on any marker, and also when the run did
not reach its last rule, when the report does not parse, names another
cell or lacks a rule.

The planted case ``tests/cases/antenna_upper_diode`` is a 0.13 um2 gate on
a 100 um2 Metal2 wire whose n+ diffusion is joined only by Metal3. The
kit's deck gives it no marker. ``make check-planted-antenna`` requires the
stricter form to flag it, and it does, at Metal2 and every layer above::

    check_antenna: antenna_upper_diode, 32 rules, 6 markers
      Ant.b_Metal2              1
    check_antenna: FAIL, 6 antenna markers in antenna_upper_diode

2 Results
=========

The following table gives the runs on the GDS of the build of release 1.1
made at ``baaa727`` (flow ``b536456``), at 4 threads. The top's GDS holds
the four lanes and the seven SRAMs in full, so every net across a lane's
edge is judged with both its ends.

========  ==============  ========  ========
Level     Commit          Markers   Run time
========  ==============  ========  ========
kfp_lane  ``a1a9af0``     0         4 min 56 s
kfp_top   ``a1a9af0``     0         16 min 2 s
========  ==============  ========  ========

No net breaks the rules layer by layer, at either level. How close the
worst nets come to the limits was not read, since the deck reports only
the gates over them. The check is not part of ``make signoff``, because
the top's run alone takes 16 minutes, and it was run once, on this build.

3 Release 1.2.1
===============

From release 1.2.1 on, ``make signoff`` runs the check on the GDS of the
lane, the top and the ECO top, in the background beside the sign-off runs,
each on three threads at ``THREADS=8``, and fails on any marker. The
following table gives the runs of the clean build of release 1.2.1
(``release_121.rst``, section 8).

===========  ========  ==============
Level        Markers   Run time
===========  ========  ==============
kfp_lane     0         9 min 46 s
kfp_top      0         26 min 16 s
kfp_top_eco  0         27 min 22 s
===========  ========  ==============

``make check-planted-antenna-lane`` places the planted gate of section 1
300 um outside a copy of the lane's GDS, clear of its shapes, and the
lane's run then fails with 6 markers, Ant.b_Metal2 to Ant.b_TopMetal2, in
9 min 22 s on the GDS of a clean build of release 1.2.
