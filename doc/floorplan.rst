===================
kakapo-fp floorplan
===================

kakapo-fp is laid out as one lane partition, hardened once and placed four
times, and a top whose spine holds the LOR pipeline, the three top macros
and the stream ports. Release 1.3 places both levels at 70% standard-cell
utilization, in outlines derived below from the first placement of its RTL
(commit ``bf8b472``, three sub-rays) in the build of flow ``73620b7``.
Releases 1.0 to 1.2.1 were sized for 52%. Utilization is the standard-cell
area of the placed design over the core area that macros, blocks, their
halos and placement blockages leave free.

1 Lane
======

1.1 Arrangement
---------------

An image word is read in three cycles. The merged address register drives
both banks' ``A_ADDR``, each bank's ``A_DOUT`` is captured along its pin
edge, and the bank mux feeds the image-word register. The two 512x64 banks
therefore sit at the west end with their pin edges facing each other across
the band of logic between them. Bank 0 lies against the north edge in R0
with its pins facing south, and bank 1 lies against the south edge in MX
with its pins facing north. The tracers, record queue, merge and MAC are
left to timing-driven placement over the band and the east strip, and
both are measured regions (section 1.3).

Every port is on the east edge, which faces the top's spine, within the
150 um at the southern end, which lies next to the channel when the lane is
placed in R0. The ports are placed in four groups, one for each interface,
each in bit order. The clock port sits in the middle of that span, and the
lane's one clock gate is held 12 um inside it, so the ungated part of the
top's tree ends at the lane edge.

1.2 Size
--------

The following table gives the cells of the lane after synthesis, by unit,
in the build of flow ``73620b7``.

======================  ======  =========  ============
Unit                    Cells   Registers  Area (um2)
======================  ======  =========  ============
tracer 0                4,080   637        62,142
tracer 1                4,034   637        61,828
tracer 2                4,057   637        62,384
mac                     5,855   367        70,024
record_queue            1,760   522        36,126
image_memory            502     208        12,604
lane_ports              250     242        11,959
merge                   871     81         11,850
lane level logic        1,162   0          10,792
Total                   22,571  3,331      339,708
======================  ======  =========  ============

The scan twin of each flop adds 14.5 um2 (``sg13g2_sdfrbpq_1`` against
``sg13g2_dfrbpq_1``), or 48,300 um2 over 3,331 registers. Placement then
takes out the synthesis buffers and adds its own, with port buffers, repair
buffers and tie cells. The first placement has 25,055 cells of
405,664 um2, which need 579,520 um2 of free core at 70%. The banks and
their 2 um halos take 304,116 um2, so the core needs 883,636 um2.

The lane's proportions are chosen for the top, which is to be 1.40:1
(section 2.2). That gives a core of 994.4 by 888.7 um at exactly 70%. The
lane is built with a core of 236 rows of 2081 sites, 998.88 by 892.08 um
(891,081 um2, 1.12:1), which was set from the placed figures of release 1.1
before the RTL of release 1.3 was placed. It is 0.8% larger than the
derived core and places the measured cells at 69.1%, within the 3 points
that the check allows. It was kept, because at this size the lane's global
route already had one edge over its adjusted capacity on Metal3 (section
5.2), and a smaller core would crowd it further for 0.8% of area. The die adds one row and ten sites on each side,
which gives 1008.48 by 899.64 um (907,269 um2, against the goal of at most
910,000 um2). Release 1.2.1's lane was 1110.24 by 994.14 um.

1.3 Regions
-----------

The lane is measured in two regions. The band lies between the banks,
784.48 um wide (the banks' width) and 509.40 um high, or 505.4 um between
the banks' halos, with 396,476 um2 free. The east strip lies east of the
banks over the whole core height, 212.4 um wide clear of their halos, with
190,489 um2 free. The placed cells would fill the band alone to 102%, so
the lane's logic is placed over both, and each region is held to at most
78% (section 3).

The following table gives both regions in the first placement (flow
``73620b7``).

===========  ==========  ======  ==========  ===========  ===========
Region       Free (um2)  Cells   Cell area   Utilization  Share of
                                 (um2)                    cell area
===========  ==========  ======  ==========  ===========  ===========
band         396,476     17,117  274,080     69.1%        67.6%
east strip   190,489     7,938   131,584     69.1%        32.4%
===========  ==========  ======  ==========  ===========  ===========

The strip holds about a third of the cell area, where a quarter was
planned, because the placer fills both regions to the same density and the
strip is 32.5% of the free core. The following table gives the share of
each unit's placed cell area that lies in the strip, with cells counted by
their instance names, so that the buffers and tie cells of placement count
as lane level cells.

================  ==========  =============
Unit              Cell area   In the east
                  (um2)       strip
================  ==========  =============
record_queue      42,174      87.5%
lane_ports        15,495      73.2%
tracer 0          69,461      45.1%
tracer 1          69,345      45.0%
tracer 2          69,375      10.4%
lane level cells  34,960      38.6%
mac               74,149      0
image_memory      17,984      0
merge             12,721      0
================  ==========  =============

Bank 1 blocks Metal1 to Metal4 over its height, so every port net bound
for logic north of it passes the bank on an upright track in the strip.
The strip's 212.4 um hold 443 Metal2 and 443 Metal4 tracks. After the
shares that the global route holds back (Metal2 0.50 and Metal4 0.15,
section 5.2), 598 remain, against at least 574 for the 287 lane ports at
two tracks each. In the first placement 140 port nets reach logic north of
bank 1. Release 1.2.1's strip left 884 tracks for the same ports, with 127
nets past the bank.

1.4 Keep-outs
-------------

Each bank carries a hard placement blockage over its outline and a 2 um
halo. Any strip under 20 um between a macro and the core edge or another
macro also gets a hard blockage. The lane has none, because the banks lie
flush with the core edges. The rows are cut round the banks as well, and
any row that still crosses a bank is split round it and its halo, because
a whole row once left under bank 1 put two Metal1 rails across the bank.

1.5 Power grid
--------------

The lane's grid uses Metal5 and TopMetal1, and its supply pins are its
TopMetal1 straps, which the top reaches from TopMetal2. The straps keep the
widths and pitches of release 1.2.1, so the narrower core holds 13
``VDD`` and 14 ``VSS`` straps where release 1.2.1 had 15 of each. The
following table gives the straps.

===========  ========  =========  ==========  ==========================
Layer        Width     Pitch      Reach       Joins
===========  ========  =========  ==========  ==========================
Metal1       0.44 um   row        core        cell rails
TopMetal1    2.20 um   75.60 um   core        rails, Metal5, supply pins
Metal5       2.00 um   15.00 um   banks       banks' Metal4 supply pins
===========  ========  =========  ==========  ==========================

The banks' ``VDD!`` pins reach only 38.8 um into the pin edge, so the
Metal5 pitch over the banks is 15 um, which puts at least two pairs of
straps across them.

The lane's drop lies in the path from each TopMetal1 strap down to the
cell rails. A via stack from Metal1 to TopMetal1 has five cuts on each of
Via1 to Via4 and two on TopVia1, about 18 ohm, and feeds one ``VDD`` rail
(every second row, 7.56 um) over one strap pitch of 75.6 um. In release
1.2.1 a lane drew 44.49 mW, 37.1 mA at 1.2 V, at full load (the lane's
whole sign-off run at commit ``3e2bd69``, over the workload window), and
that run read 0.080% on ``VDD`` and 0.071% on ``VSS`` at most. The same
current over the core of release 1.3, which is 18% smaller, puts about
24 uA through each stack on average, where it was 20 uA, and the stack then
drops about 0.43 mV, where it dropped 0.35 mV. The lane's drop is therefore
expected to rise by a fifth to a third, far within its share of 1.5%
(18 mV), so the grid is kept. At full load the lane of release 1.3 draws
42.00 mW (35.0 mA at 1.2 V) in its whole sign-off run, and its worst static drop
is 0.155% (1.86 mV) on ``VDD`` and 0.089% (1.07 mV) on
``VSS``. The top's TopMetal2 straps cross every TopMetal1 strap of the lane
every 37.8 um, so feeding the lane's straps only at those crossings adds
under 0.01 mV to feeding them along their length, as the lane's own
analysis does.

1.6 Scan
--------

The flops are swapped for their scan twins after the floorplan, before the
grid, and stitched after global placement into four chains of even length,
in rows of 20 um taken east and west in turn. The lane holds one clock
domain, so the chains are 833, 833, 833 and 832 flops long.

2 Top
=====

2.1 Arrangement
---------------

A crystal pair enters on the north edge and becomes three sub-rays, which
dispatch sends to a lane at the centre line. Image words enter on the east
edge and run west through the channel between the eastern lanes to the
image router, and counts leave on the south edge. The lanes are placed R0
(north-west), MX (south-west), MY (north-east) and R180 (south-east), so
every lane's port edge faces the spine and all four port groups lie next
to the centre line. The lanes of one side are 22.68 um apart, six rows.
No cell is placed in either channel, except the image port's buffers in
the last 40 um of the east one, because the image port's 67 wires take
most of its Metal3 and Metal5 tracks and a 1.0 mm wire needs no repeater.

The lanes' pins face each other across each channel, so every bus that is
broadcast to the lanes above and below runs upright at the spine's edge
through the channel's height. A 30 um strip of the spine's edge beside
each channel end carries no cell, and the same strip is held to half
density for 160 um above and below the channel.

The two 512x32 response copies are turned to stand upright against the
north edge at the two sides of the spine, copy A in R90 on the west with
its pins facing east and copy B in R270 on the east with its pins facing
west. The LOR and AHB-Lite logic lies in the 149.6 um between them (217 um
in release 1.2.1), and the north lanes' port groups lie 329 um below them.
The 256x16 reciprocal table is turned R90 against the west side of the
spine at a quarter of the core height, south of the centre line, with its
pins facing east into siddon_setup.

The north edge takes 172 ports between the copies: LOR (66), AHB-Lite
(92), test (12), ``clk`` and ``rst_n``. They stand one to a track, with
the AHB-Lite ports on Metal4 and the others on Metal2, from 1231.1 to
1328.3 um along the edge, and the clock port is at the spine's axis. The
149.6 um hold 311 tracks on each of the two layers, about 620 in all. The
image port sits at the mouth of the east channel in two groups, one on
Metal3 and one on Metal5, because a group keeps to one layer and the
22.68 um mouth has 54 tracks on each. The count ports are on the south
edge of the spine.

2.2 Size
--------

The following table gives the top's own cells after synthesis, by unit, in
the build of flow ``73620b7``.

=================  ======  =========  ============
Unit               Cells   Registers  Area (um2)
=================  ======  =========  ============
siddon_setup       27,259  1,879      327,874
response_lookup    1,033   372        23,794
collect            1,089   272        20,593
lor_intake         979     237        18,439
subray_gen         1,296   131        17,741
dispatch           642     192        13,156
image_router       632     180        12,560
ahb_regs           653     135        11,392
top level logic    457     6          4,058
Total              34,040  3,404      449,606
=================  ======  =========  ============

Siddon setup is 73% of the top's own cell area. The first placement of the
top has 37,591 cells of 527,270 um2, which need 753,243 um2 of free core at
70%. The copies, the table and their halos, the lanes' 3 um halos along the
spine's edges and the strips at the channel mouths, whose half-density
parts count whole, take 218,245 um2 of the spine, so the spine's core needs
971,488 um2.

The top is 2 x (lane width) + spine + 2 x 9.60 um wide and
2 x (lane height) + 22.68 + 2 x 7.56 um high. With the lane's core of
883,636 um2 and its margins of one row and ten sites, the spine's core of
971,488 um2 over the core height, and a die of 1.40:1, the outlines at
exactly 70% follow. The following table gives them beside the outlines that
are built.

==================  ==============================  ==============================
Figure              At 70% from the first           Built
                    placement
==================  ==============================  ==============================
Lane core           994.4 x 888.7 um, 883,636 um2   998.88 x 892.08 um, 891,081 um2
                                                    (236 rows of 2081 sites)
Lane die            1004.0 x 896.2 um, 899,757 um2  1008.48 x 899.64 um,
                                                    907,269 um2
Spine               535.2 um                        532.32 um (1109 sites)
Top die             2562.3 x 1830.2 um,             2568.48 x 1837.08 um,
                    4,689,648 um2                   4,718,503 um2
Utilization         70.0% at both levels            69.1% lane, 70.1% top
==================  ==============================  ==============================

The built die is 2 x 1008.48 + 532.32 + 2 x 9.60 = 2568.48 um wide and
2 x 899.64 + 22.68 + 2 x 7.56 = 1837.08 um high, 1.40:1, 0.6% above the
derived area and within the goal of at most 4,735,000 um2. The spine is
2.9 um narrower than the derived one, so it places at 70.1%. Release
1.2.1's top was 2839.68 by 2026.08 um with a spine of 600.00 um.

2.3 Regions
-----------

The spine is measured in three regions. The centre region spans the four
lane port groups, 150 um either side of the channel, and holds dispatch
and the image router. The north half lies above it and the south half
below it. The following table gives them in the first placement (flow
``73620b7``).

===========  ============  ===========
Region       Free (um2)    Utilization
===========  ============  ===========
north half   233,805       71.5%
centre       152,408       69.8%
south half   365,408       69.3%
===========  ============  ===========

2.4 Reset tree
--------------

The core reset leaves ``u_core_reset_sync`` through its test bypass select
and reaches 1,595 loads in the spine and the ``rst_n`` pins of the four
lanes. In release 1.2.1 the placer's repair built it as chains of
``sg13g2_buf_1`` from a synchroniser at the north end of the spine, with
one net for the two lanes of each side, and the top's side of the lanes'
``rst_n`` took 3.28 ns against its budget of 3.0 ns (``make
boundary-timing`` on the whole runs at commit ``3e2bd69``). Release 1.3 builds the tree by script and changes no RTL.

Before global placement, both stages of the synchroniser and the bypass
select are placed on the spine's axis at the centre line, from where each
lane's port group is about half a spine away. After global placement the
265 buffers that the placer's timing repair put on the net are taken off,
and the tree is built from the select outward:

* One ``sg13g2_buf_4`` for each lane, at the height of the lane's ``rst_n``
  pin and 31 um inside the spine's edge, just clear of the no-cell strip
  at the channel mouth. It drives that pin alone.
* The spine's loads, grouped by halving each group at the median of its
  longer side until it holds at most eight, each group under a buffer at
  its centre, and those buffers grouped again the same way.
* One ``sg13g2_buf_8`` root beside the select, which drives the four lane
  buffers and the top of the spine's branches.

Every buffer and net of the tree, and the select, is held dont-touch, so
no later repair changes them. The following table gives the tree as built
in flow ``73620b7``.

=============  =====================  =======  =========================
Level          Cell                   Buffers  Loads
=============  =====================  =======  =========================
root           ``sg13g2_buf_8``       1        4 lane buffers, 1 trunk
lane branches  ``sg13g2_buf_4``       4        one ``rst_n`` pin each
spine, 3       ``sg13g2_buf_8``       1        4 buffers
spine, 2       ``sg13g2_buf_8``       4        25 buffers
spine, 1       ``sg13g2_buf_8``       25       200 buffers
spine, 0       ``sg13g2_buf_4``       200      1,595 spine loads
Total                                 235
=============  =====================  =======  =========================

The root stands at (1302.5, 918.5) um, beside the select at the centre of
the spine. The following table gives each lane's branch buffer, as the
floorplan check finds it from the lane's ``rst_n`` net in the placed DEF,
with its distance from the pin along x and y.

=======  ==================  ========
Lane     ``rst_n`` pin (um)  Distance
=======  ==================  ========
u_lane0  (1017.7, 989.9)     35.3 um
u_lane1  (1017.7, 847.1)     34.5 um
u_lane2  (1550.8, 989.9)     35.8 um
u_lane3  (1550.8, 847.1)     35.0 um
=======  ==================  ========

At placement, with ideal clocks, the deepest spine load sees the released
reset 2.16 ns after the clock edge, through the second stage (0.34 ns),
the select, the root, three ``sg13g2_buf_8`` and one ``sg13g2_buf_4``. A
lane's ``rst_n`` is two buffers from the select. The root's net runs about
300 um from the centre to each lane buffer, and the repair reports that
switching neighbours could move it by up to 0.64 of the supply. It is held
as built, and no noise analysis of the block was run. The top's side of
the lanes' ``rst_n`` is 0.98 ns against its budget of 3.0 ns in ``make
boundary-timing`` on sign-off's parasitics.

2.5 Power grid
--------------

The chip routes nothing over the block, so it can feed the top's supplies
only at the die edges. The top's TopMetal2 straps run east-west over the
lanes and the spine from the west die edge to the east one, and the chip
joins them at their ends on both edges. They cross the lanes' TopMetal1
supply pins and the spine's TopMetal1 straps. The following table gives
the straps, with the pitch of each net. ``VDD`` and ``VSS`` straps are
2.0 um apart.

===========  ========  =========  ===============  ==============================
Layer        Width     Pitch      Reach            Joins
===========  ========  =========  ===============  ==============================
Metal1       0.44 um   row        spine            cell rails
TopMetal1    2.20 um   37.80 um   spine            rails, TopMetal2
TopMetal2    4.00 um   37.80 um   die, edge to     lanes' TopMetal1, supply pins
                                  edge             at both ends
TopMetal1    2.20 um   20.00 um   turned SRAMs     SRAMs' Metal4 supply pins
===========  ========  =========  ===============  ==============================

Turned, the SRAMs' Metal4 supply pins run across, so TopMetal1 straps
cross them. Over the lanes only TopMetal2 runs, and it joins each lane's
TopMetal1 pins where it crosses them.

The TopMetal2 straps carry the whole block's current in from the edges, and
their width and pitch follow from that current. In release 1.2.1 the block
drew 224.27 mW, 187 mA at 1.2 V, at full load in the top's whole sign-off
run at commit ``3e2bd69``: 44.49 mW in each lane and 46.31 mW in the top's
own cells and SRAMs. Each edge feeds half of it, the two lanes on its side
(I_l = 74.2 mA) and half the spine (I_s = 19.3 mA). The lanes take their
current off the straps over the distance a from the die edge to the spine,
and the spine over the distance b from its edge to the centre line. With
each load spread evenly along its length, the drop at the centre line is::

    V = Rs / W x (a (I_s + I_l / 2) + b I_s / 2)

where Rs is 0.0145 ohm a square for TopMetal2 and W is the summed width of
one net's straps. The top's share is 1.0% of 1.2 V (12 mV), and the grid is
held to about 0.7% (8.4 mV) because timing closure will still move cells.
The straps keep their width and pitch, so the strap count per unit of core
height is that of release 1.2.1, and the shorter core holds 48 straps of
each net. The following table gives the estimate for both outlines at the
current of release 1.2.1.

=========================  ======  =======  ==========  ========  ===================  ===============
Straps of one net          Count   W (um)   a (um)      b (um)    W over core height   Drop, estimate
=========================  ======  =======  ==========  ========  ===================  ===============
4.0 um at 37.8 um (1.2.1)  53      212.0    1119.84     300.00    10.5%                4.5 mV, 0.38%
4.0 um at 37.8 um (1.3)    48      192.0    1018.08     266.16    10.5%                4.5 mV, 0.38%
=========================  ======  =======  ==========  ========  ===================  ===============

The outline gains nothing along the straps. There are 9.4% fewer straps,
and each carries 10.4% more current over a run 9.1% shorter, so the drop
along them stays at 4.5 mV. The straps stay under 5 um, from which the kit
asks 5 um of spacing along parallel runs over 50 um. The top's signals use
almost no TopMetal2 (0.24% of its tracks in the global route of flow
``12a2368``), so the straps cost no routing. At the edges each strap end
carries about 2.0 mA at the current of release 1.2.1, far under the 64 mA
that TopMetal2's 16 mA/um allows a 4 um strap.

In the spine, the drop below TopMetal2 lies mostly in the via stacks from
TopMetal1 down to the rails, about 18 ohm each as in the lane. TopMetal1 at
37.8 um halves the current through each stack against the lanes' pitch of
75.6 um. With this grid, in the grid runs at commit ``38d4abc`` (about
201 mW), sign-off read the spine's cells between 2.5 and 3.7 mV, so about
1.2 mV lay below TopMetal2. The spine's cells now sit in
a core of 969,866 um2 where they had 1,206,576 um2, so each stack carries
about a quarter more current and that part is expected to grow to about
1.5 mV. The grid is therefore judged from release 1.2.1's measured 0.318%
with no credit for the outline. If the top's drop nears its share of 1.0%,
the TopMetal2 straps are widened or TopMetal1 is added in the spine. At
full load the block of release 1.3 draws 213.26 mW (four lanes at 42.00 mW each and 45.26 mW of the top's own cells and SRAMs) in the
top's whole sign-off run, and the top's worst static drop with the feed at
the die edges is 0.318% (3.81 mV) on ``VDD`` and
0.308% (3.70 mV) on ``VSS``.

2.6 Scan
--------

Chains 0 to 3 run through the four lanes' chains in turn, as the RTL
connects them, and then through the top's flops on ``clk``. Chain 4 holds
the top's flops on ``hclk``. The top's share of chains 0 to 3 is 828 flops
each, and chain 4 has 92.

3 Targets held by the check
===========================

``scripts/check_floorplan.py`` holds each placed level and its flow
settings to the targets below, and ``make check-floorplan`` fails on any
miss.

================================  =========================================
Target                            Value
================================  =========================================
Utilization of each level         70%, within 3 points
Utilization of each region        at most 78%
Halos and slivers                 2 um halo blocked (3 um across at the
                                  top's turned SRAMs), strips under 20 um
                                  blocked, no cell in either
Lane ports                        all on the east edge, within 150 um of
                                  the channel end
Lane banks                        bank 0 R0 at the north-west, bank 1 MX at
                                  the south-west, pins facing each other
Lane clock gate                   within 30 um of the clock port
Lane east strip tracks            Metal2 and Metal4 tracks beside bank 1,
                                  less the global route's reduction, at
                                  least two for each lane port
Top lanes                         R0, MX, MY, R180 from north-west, port
                                  edges facing the spine
Top channels                      at most 25 um, no logic cell
Top SRAMs                         copies turned in the north half, table in
                                  the south half, pins facing at least
                                  100 um of room
Top north ports                   LOR, AHB-Lite, test, ``clk`` and
                                  ``rst_n`` between the turned copies
Top ports                         image load at the east channel, counts
                                  south in the spine
Top reset branches                one net for each lane's ``rst_n``, driven
                                  by a buffer within 40 um of the pin, at
                                  most 8 loads, synchroniser flops in the
                                  spine's centre region
Scan                              no plain flop, every scan flop on a chain
                                  from ``scan_in`` to ``scan_out``, one
                                  clock domain a chain, 4 lane and 5 top
                                  chains, lengths within 5%
Routing layers                    lane signals to Metal5 with supply pins
                                  on TopMetal1, top to TopMetal2
================================  =========================================

4 Placement results
===================

The following table gives both levels of release 1.3 after global
placement, detailed placement and repair in the build of flow ``73620b7``,
beside release 1.2.1, timed at slow_1p08V_125C with ideal clocks, 5%
derates and 0.25 ns of setup uncertainty, on placement parasitics. The
utilization of release 1.2.1 is the floorplan check on the placed DEFs of
its lane and of the top of release 1.1, which its ECO kept, and the top's
slack is that of the placed top of release 1.2.1 (commit ``fe224ef``). A
dash marks a figure that was not recorded for release 1.2.1.

=====================  ================  ================  ================  ================
Figure                 kfp_lane 1.3      kfp_lane 1.2.1    kfp_top 1.3       kfp_top 1.2.1
=====================  ================  ================  ================  ================
Die (um)               1008.5 x 899.6    1110.2 x 994.1    2568.5 x 1837.1   2839.7 x 2026.1
Placed cells           25,055            -                 37,591            -
Cell area (um2)        405,664           -                 527,270           -
Free core (um2)        586,965           -                 752,369           -
Utilization            69.1%             52.4%             70.1%             53.4%
Worst region           69.1% (band and   -                 71.5% (north      -
                       east strip)                         half)
Worst slack            +0.424 ns         -                 -0.735 ns         -1.321 ns
Total negative slack   0                 -                 -42.4 ns          -89.9 ns
=====================  ================  ================  ================  ================

The figures are the same with the test pins free and with them held at
their functional values, but for the top's total negative slack, which
reads -42.6 ns with the pins free. The lane's worst path is the tracer
step of tracer 1, from ``next_q`` to ``s1_length``. The top's worst paths
run through 39 cells of the sharing loop of ``siddon_setup``, from
``factor_q`` to ``s1_q``. The tighter placement leaves the placer less
room to spread that loop, yet it reads 0.59 ns better than in release
1.2.1. The repair after the clock tree closes it (section 6). The
top is timed with the lane's Liberty view, so paths inside the lanes are
left out and the top's figures are estimates.

5 Clock tree and routing
========================

5.1 Clock tree
--------------

Each level gets one tree for ``clk``, and the top a second one for ``hclk``.
Leaf clusters hold at most 8 sinks, because the cells' fanout limit of 8
binds the tree too, and skew is bounded at 0.15 ns in the lane and 0.08 ns
at the top. With a bound of 0.15 ns the top's tree at 8.0 ns left 0.196 ns
of skew against the setup sharing loop of ``siddon_setup``, which put that
loop at -0.127 ns in release 1.1. The lane's clock gate is never copied, so
it stays 12 um inside the clock port and drives the whole lane tree. The
top's tree takes the lanes' insertion delay from their timing views, so
each lane's clock pin is reached early by that much. After the tree the
constraints are read again with the tree built, so the port delays count
from the registers' mean clock arrival, and the enables of the clock gates
are timed against the gate's own clock pin, which is the earliest point of
the tree.

The following table gives the trees of release 1.3 at the slow corner, the
lane's in flow ``73620b7`` and the top's in flow ``12a2368``. The top's
``clk`` tree is balanced against the lanes' insertion delay, so its
latency spans the lanes' pins and the top's own registers.

==========  ======  =======  =====  ================  ======
Tree        Sinks   Buffers  Depth  Latency (ns)      Skew
==========  ======  =======  =====  ================  ======
lane clk    3,333   504      8      1.010 to 1.108    98 ps
top clk     3,319   578      4-13   0.412 to 1.487    69 ps
top hclk    92      16       3      0.320 to 0.323    3 ps
==========  ======  =======  =====  ================  ======

Repairs time four scenes together: the functional and the scan shift
constraints, each at slow_1p08V_125C and fast_1p32V_m40C. Setup is
repaired with 0.05 ns in hand and hold with 0.1 ns, which the SRAM inputs
need at the fast corner, since about 0.1 ns of hold is lost between the
placement estimate and extraction. After detailed routing, timing is
repaired once more on extracted wires with a hold margin of 0.03 ns.

5.2 Routing
-----------

Signals route on Metal2 to Metal5 in the lane and on Metal2 to TopMetal2
at the top, where only TopMetal2 crosses the lanes. The global router is
given less capacity than the tracks hold, so that the detailed router
finishes quickly, and the stage stops on any gcell edge over that reduced
capacity. At 70% utilization the global route has less spare capacity than
at 52%, so every change of the layout is judged at global route before
detailed routing. The following table gives the share of each layer's
tracks that is held back in release 1.3.

===========  ======  =====
Layer        Lane    Top
===========  ======  =====
Metal2       0.50    0.15
Metal3       0.35    0.25
Metal4       0.15    0.10
Metal5       0.15    0.05
TopMetal1    --      0.15
TopMetal2    --      0.15
===========  ======  =====

At 8.0 ns the repair buffers and, at the top, the via stacks of the spine's
denser TopMetal1 straps left single gcell edges one track over, so both
levels held back less of Metal2 and Metal3 than in release 1.0 (lane 0.60
and 0.50, top 0.25 and 0.30). The top holds back less on Metal3 and Metal5,
because the image port crosses the 22.68 um channel between the eastern
lanes on those two layers, and less on Metal2, because the lane edge halves
the gcells beside the port groups and the broadcast buses run upright there.
The following table gives the two settings that release 1.3 changes, each
after a global route that stopped with one gcell edge one track over.

=====  ======  =====  ====  =====================================================
Level  Layer   1.2.1  1.3   Reason
=====  ======  =====  ====  =====================================================
lane   Metal3  0.40   0.35  In the lane's first trial in the new outline one edge
                            beside the third tracer, at the band's east end, was
                            one track over with 35% of Metal3 used
top    Metal4  0.15   0.10  In the top of flow ``73620b7`` one edge at the
                            reciprocal table's north-east corner, where the
                            table's pin edge meets the densest part of
                            ``siddon_setup``, was one track over with Metal4
                            half used
=====  ======  =====  ====  =====================================================

With these settings both levels route with no overflow. The following table
gives the share of each layer's reduced capacity that the global route
uses, the lane's in flow ``73620b7`` and the top's in flow ``12a2368``.

===========  ======  ======
Layer        Lane    Top
===========  ======  ======
Metal2       33.5%   26.7%
Metal3       32.2%   29.5%
Metal4       37.2%   46.9%
Metal5       21.7%   23.3%
TopMetal1    --      26.8%
TopMetal2    --      0.2%
===========  ======  ======

The fullest gcells lie in the lane's east strip at the height of bank 1's
north edge, where 0.1% of the die is over what the detailed router can
fill (105% at most), and at the top beside the reciprocal table's
north-east corner, where 0.3% of the die is over it (110% at most). Every
signal input of the lane gets an antenna diode beside its pin inside the
lane, 247 in all, which the lane's abstract gives as diffusion area on the
pin, since the router's own check had passed five nets at lane pins whose
antenna ratio sign-off put at 219 to 451 against the limit of 200. Each
scan chain reaches its port through an AND gate with ``scan_en``, so that
the scan outputs are 0 in functional mode. Filler cells without decap go
in before the detailed route, and the GDS is merged by KLayout from the
routed DEF and the cells', SRAMs' and lane's own layouts.

6 Routed results
================

The following table gives both levels of release 1.3 as routed, the lane
by flow ``73620b7`` and the top by flow ``12a2368``, beside release 1.2.1,
timed on extracted wires with 5% derates and 0.25 ns of setup uncertainty.
The flow's figures are at slow_1p08V_125C for setup and fast_1p32V_m40C for
hold, with ``scan_en`` free. Release 1.2.1 is the lane and the top of
release 1.1 as routed by flow ``b536456`` (RTL ``1b2e196``), with the 29
cells of the release 1.2 ECO added to the top. Its flow figures are those
of the top of release 1.1, and its sign-off figures are from the whole runs
of the lane at ``3e2bd69`` and of the ECO top at ``3d93fc2``, where cells
and area are counted without fill. The cells and area of release 1.3 are
counted in the routed DEFs without fill and decap, and its utilization
after routing is the floorplan check on the routed DEFs, without antenna
diodes.

=====================================  ==============  ==============  ==============  ==============
Figure                                 kfp_lane 1.3    kfp_lane 1.2.1  kfp_top 1.3     kfp_top 1.2.1
=====================================  ==============  ==============  ==============  ==============
Cells, without fill                    25,883          26,523          38,105          39,257
Cell area                              423,555 um2     432,929 um2     545,073 um2     550,030 um2
Utilization placed                     69.1%           52.4%           70.1%           53.4%
Utilization routed                     71.9%           -               72.4%           55.7%
Worst region routed                    72.0% (band)    -               74.3% (north    -
                                                                       half)
Setup WNS after the tree               +0.474 ns       +0.583 ns       +0.296 ns       +0.244 ns
Hold WNS after the tree                +0.101 ns       +0.100 ns       +0.101 ns       +0.102 ns
Setup WNS at global route              +0.494 ns       +0.611 ns       +0.395 ns       +0.433 ns
Hold WNS at global route               +0.033 ns       +0.030 ns       +0.107 ns       +0.132 ns
Setup WNS routed                       +0.546 ns       +0.614 ns       +0.366 ns       +0.408 ns
Hold WNS routed                        +0.037 ns       +0.068 ns       +0.129 ns       +0.127 ns
Setup and hold WNS, sign-off           see below       +0.673, +0.048  see below       +0.311, +0.100
Total negative slack                   0               0               0               0
Global-route overflow                  0               0               0               0
Router violations                      0               0               0               0
Wire length                            1.18 m          1.36 m          1.95 m          2.21 m
=====================================  ==============  ==============  ==============  ==============

Sign-off's setup and hold WNS of release 1.3 are +0.599 ns and +0.027 ns for
the lane and +0.431 ns and +0.111 ns for the top. The wire is 14% shorter in
the lane and 12% shorter at the top than in release 1.2.1.

In the flow the worst setup path of each level runs from ``scan_en``
through a scan-out gate to a ``scan_out`` port (lane +0.546 ns, top
+0.366 ns), which sign-off's functional mode holds constant. The lane's
next is the read of bank 1 into its capture registers (+0.600 ns). The
lane's hold figures are against data 0.1 ns ahead of its clock edge at the
stream inputs (timing constraints, section 3.5), and its worst hold
endpoint is the port register of ``ray_valid`` (+0.037 ns). In release
1.2.1 sign-off read the lane's hold 0.020 ns below the flow's. Before
repair the tree left the lane's hold at -0.284 ns in ``func`` and
-0.670 ns in ``shift``, the latter into bank 1's data inputs, and the
top's setup at -0.771 ns, in the sharing loop of ``siddon_setup``, and its
shift hold at -1.685 ns, into the data inputs of response copy B.
