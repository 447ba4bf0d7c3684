===========================================
Outlines of release 1.3 at 70% utilization
===========================================

This record covers the layout runs that set the outlines of release 1.3,
from the first placement of the folded RTL (commit ``bf8b472``, the RTL of
release 1.2.1) to the routed lane and top. Every run used 8 threads in one
build folder, and each stage restarted from the database of the stage
before it. Slack is the flow's, setup at slow_1p08V_125C with placement or
global-route parasitics and hold at fast_1p32V_m40C, unless a line says
otherwise. The synthesized netlists are those of release 1.2.1 byte for
byte (lane ``6506888abd6980a5``, top ``50c8e24cfe944301`` as the patched
copy of release 1.2).

1 Outlines
==========

The outlines were set from the placed figures of release 1.1, as the plan
derives them, and judged at the first placement. The lane core is 236 rows
of 2081 sites (998.88 by 892.08 um) with one row and ten sites of margin,
so the die is 1008.48 by 899.64 um (907,269 um2 against the goal of
910,000 um2). The top keeps its 22.68 um channels and its margins with a
spine of 1109 sites (532.32 um), so its die is 2568.48 by 1837.08 um,
1.40:1 (4,718,503 um2 against 4,735,000 um2). The placement density was
raised from 0.56 (lane) and 0.60 (top) to 0.74 at both levels.

The following table gives the first placements against those of release
1.2.1 (flow ``fe224ef``, the same check on its placed DEFs).

=============================  ===================  ===================  ===================  ===================
Figure                         Lane 1.2.1           Lane 1.3             Top 1.2.1            Top 1.3
=============================  ===================  ===================  ===================  ===================
Utilization of the level       52.4%                69.1%                53.4%                70.1%
Band / east strip              52.4% / 52.5%        69.1% / 69.1%        -                    -
North / centre / south         -                    -                    53.0 / 54.6 / 53.2%  71.5 / 69.8 / 69.3%
Cell area placed               409,935 um2          405,664 um2          527,354 um2          527,270 um2
Setup WNS at placement         -                    +0.424 ns            -1.321 ns            -0.735 ns
Setup TNS at placement         -                    0                    -89.9 ns             -42.4 ns
=============================  ===================  ===================  ===================  ===================

The lane's logic spread over both regions on its own: the east strip holds
190,489 um2 of the 586,965 um2 of free core and placed at the level's
figure, so a third of the lane's cell area lies in the strip with the
record queue, the ports and parts of the MAC and the third tracer. The
strip has 443 upright tracks on each of Metal2 and Metal4 over its
212.4 um, 598 after the global route's adjustments, against 574 for the
lane's 287 ports. The top's worst placed path is the sharing loop of
``siddon_setup`` (``factor_q[41]`` to ``s1_q[43]``), as in release 1.2.1,
and it is 0.59 ns better than there, because the spine is shorter.

2 Lane global route
===================

The first global route of the lane stopped on overflow::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
    comment: capacity:20 usage:21 congestion:1
    bbox = (770.4000, 216.0000) - (777.6000, 223.2000) on Layer -

The edge lies on Metal3 beside the third tracer at the east end of the
band, with Metal3 35% used over the lane. The real tracks were free, and
the adjustment of 0.40 only keeps Metal3 light for the detailed router,
so Metal3 now holds back 0.35. The second run routed with no overflow,
Metal3 at 32% and the tightest area (936, 187) to (965, 216) um at 105%
of what the detailed router can fill. The detailed route then had no
violation.

3 Reset tree
============

The first placements of the top with the planned reset tree stopped in
the flow's own script. The placer's timing repair had already buffered
the core reset (265 buffers), so the four lanes' ``rst_n`` pins no longer
shared one net when the tree was to be built. Holding the net dont-touch
through placement instead left the select driving 1,599 loads, and the
placer's timing weights then read a worst slack of -78 ns. The tree
script now takes the placer's buffers off the net after placement and
builds the tree from the bare net. It placed 235 buffers: a branch
``sg13g2_buf_4`` 34.5 to 35.8 um from each lane's ``rst_n`` pin, 200
leaf buffers under fanout 8, 30 trunk buffers and the root. The
synchroniser's flops sit at (1254.2, 918.5) and (1273.0, 918.5) um, at
the spine's centre between the channels.

The layout tool reports one net of the tree for crosstalk, which no limit
asks for::

    [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins:
    reset_tree_root_net may move by 0.64 of the supply.

The root net runs from the spine's centre to the four branch buffers and
the trunk. It is held from repair, so the warning stands, and it is
listed among what was not checked.

4 Top global route
==================

The first global route of the top stopped on overflow::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
    comment: capacity:25 usage:22 congestion:1
    bbox = (1144.8000, 576.0000) - (1152.0000, 583.2000) on Layer -

The edge lies on Metal4 at the north-east corner of the reciprocal table,
where the table's pin edge meets the densest part of ``siddon_setup``, with
Metal4 50% used over the top. Metal4 now holds back 0.10 in place of 0.15.
The second run routed with no overflow and Metal4 at 47%, and the
detailed route had no violation.

5 Routed results
================

The following table gives the routed levels in the flow.

=============================  ==============  ==============  ==============  ==============
Figure                         Lane 1.2.1      Lane 1.3        Top 1.2.1       Top 1.3
=============================  ==============  ==============  ==============  ==============
Setup WNS after the tree       +0.583 ns       +0.474 ns       +0.244 ns       +0.296 ns
Hold WNS after the tree        +0.100 ns       +0.101 ns       +0.102 ns       +0.101 ns
Setup WNS at global route      +0.611 ns       +0.494 ns       +0.433 ns       +0.395 ns
Setup WNS routed               +0.614 ns       +0.546 ns       +0.408 ns       +0.366 ns
Hold WNS routed                +0.068 ns       +0.037 ns       +0.127 ns       +0.129 ns
Utilization routed             55.2%           71.9%           55.6%           72.4%
Worst region routed            55.3% (band)    72.0% (band)    55.8% (south)   74.3% (north)
Global-route overflow          0               0               0               0
Router violations              0               0               0               0
Wire length                    1.36 m          1.18 m          2.21 m          1.95 m
=============================  ==============  ==============  ==============  ==============

Both levels met timing after the tree and at global route, so the
detailed route started at once. The repair round on extracted wires after
the detailed route was undone at the lane, since it gained nothing, and
kept at the top with the same slack (``RCX-0911 Round 1 kept: setup slack
0.366, total 0.000, hold slack 0.129``).
The lane's routed hold is against data 0.1 ns ahead of its clock edge at
the stream inputs.
