===================
kakapo-fp floorplan
===================

kakapo-fp is laid out as one lane partition, hardened once and placed four
times, and a top whose spine holds the LOR pipeline, the three top macros
and the stream ports. Both levels are sized for 52% standard-cell
utilization from the cell counts of the flow itself. The sizes below come
from the RTL at commit ``76927b6``, with three sub-rays. Utilization is the
standard-cell area of the placed design over the core area that macros,
blocks, their halos and placement blockages leave free.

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
left to timing-driven placement in the band and the east strip, which the
region limit of section 3 keeps from crowding.

Every port is on the east edge, which faces the top's spine, within the
150 um at the southern end, which lies next to the channel when the lane is
placed in R0. The ports are placed in four groups, one for each interface,
each in bit order. The clock port sits in the middle of that span, and the
lane's one clock gate is held 12 um inside it, so the ungated part of the
top's tree ends at the lane edge.

1.2 Size
--------

The following table gives the cells of the lane after synthesis, by unit.

======================  ======  =========  ============
Unit                    Cells   Registers  Area (um2)
======================  ======  =========  ============
tracer (each of three)  4,037   637        62,072
mac                     5,862   367        70,128
record_queue            1,756   522        36,042
image_memory            506     208        12,599
lane_ports              248     242        11,952
merge                   873     81         11,709
lane level logic        1,139   0          10,612
Total                   22,494  3,331      339,256
======================  ======  =========  ============

The scan twin of each flop adds 14.5 um2 (``sg13g2_sdfrbpq_1`` against
``sg13g2_dfrbpq_1``), or 48,300 um2 over 3,331 registers. Placement then
takes out the synthesis buffers and adds its own, with port buffers, repair
buffers and tie cells. The placed lane has 25,209 cells of 407,144 um2,
which needs 783,000 um2 of free core at 52%. The banks and their 2 um
halos take 304,100 um2, so the core needs 1,087,100 um2.

The lane's proportions are chosen for the top, which is to be about 1.4:1
(section 2.2). The core is 261 rows of 2293 sites, 1100.64 by 986.58 um
(1.12:1), and the die adds one row and ten sites on each side, which gives
1110.24 by 994.14 um. The plan's 1075 by 875 um was drawn for 17,000 cells
of about 19 um2, 323,000 um2, and the placed lane has 1.26 times that
area.

1.3 Keep-outs
-------------

Each bank carries a hard placement blockage over its outline and a 2 um
halo. Any strip under 20 um between a macro and the core edge or another
macro also gets a hard blockage. The lane has none, because the banks lie
flush with the core edges. The rows are cut round the banks as well, and
any row that still crosses a bank is split round it and its halo, because
a whole row once left under bank 1 put two Metal1 rails across the bank.

1.4 Power grid
--------------

The lane's grid uses Metal5 and TopMetal1, and its supply pins are its
TopMetal1 straps, which the top reaches from TopMetal2. The following table
gives the straps.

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

At full load a lane draws 44.49 mW, 37.1 mA at 1.2 V, over a core of 1100.64
by 986.58 um (the lane's whole sign-off run at commit ``3e2bd69``, over the
workload window). Its drop lies in the path from each TopMetal1 strap down
to the cell rails. A via stack from Metal1 to TopMetal1 has five cuts on
each of Via1 to Via4 and two on TopVia1, about 18 ohm, and feeds one ``VDD``
rail (every second row, 7.56 um) over one strap pitch of 75.6 um. That area
draws about 20 uA on average, so the stack drops about 0.35 mV. The rail
between two straps adds 0.06 mV (0.307 ohm/um of Metal1, with the load
spread along it). Where cells are denser it is a few times that, and the
same run reads 0.080% (about 0.96 mV) on ``VDD`` and 0.071% on ``VSS`` at
most, against the lane's share of 1.5% (18 mV), so the 1.0 grid stands. The
top's TopMetal2 straps cross every TopMetal1 strap of the lane every 37.8
um, so feeding the lane's straps only at those crossings adds under 0.01 mV
to feeding them along their length, as the lane's own analysis does.

1.5 Scan
--------

The flops are swapped for their scan twins after the floorplan, before the
grid, and stitched after global placement into four chains of even length,
in rows of 20 um taken east and west in turn. The lane holds one clock
domain, so the chains are 833, 833, 833 and 832 flops long.

2 Top
=====

2.1 Arrangement
---------------

A crystal pair enters on the north edge and becomes four sub-rays, which
dispatch sends to a lane at the centre line. Image words enter on the east
edge and run west through the channel between the eastern lanes to the
image router, and counts leave on the south edge. The lanes are placed R0
(north-west), MX (south-west), MY (north-east) and R180 (south-east), so
every lane's port edge faces the spine and all four port groups lie next
to the centre line. The lanes of one side are 22.68 um apart, six rows.
No cell is placed in either channel, except the image port's buffers in
the last 40 um of the east one, because the image port's 67 wires take
most of its Metal3 and Metal5 tracks and a 1.1 mm wire needs no repeater
(about 55 ps on Metal3).

The lanes' pins face each other across each channel, so every bus that is
broadcast to the lanes above and below runs upright at the spine's edge
through the channel's height. A 30 um strip of the spine's edge beside
each channel end carries no cell, and the same strip is held to half
density for 160 um above and below the channel.

The two 512x32 response copies are turned to stand upright against the
north edge at the two sides of the spine, copy A in R90 on the west with
its pins facing east and copy B in R270 on the east with its pins facing
west. The LOR and AHB-Lite logic lies in the 217 um between them, and the
north lanes' port groups lie 424 um below them. The 256x16 reciprocal table is turned
R90 against the west side of the spine at a quarter of the core height,
south of the centre line, with its pins facing east into siddon_setup.

The LOR, AHB-Lite and test ports are on the north edge between the copies,
and the clock port is at the spine's axis on that edge. The image port
sits at the mouth of the east channel in two groups, one on Metal3 and one
on Metal5, because a group keeps to one layer and the 22.68 um mouth has
54 tracks on each. The count ports are on the south edge of the spine.

2.2 Size
--------

The following table gives the top's own cells after synthesis, by unit.

=================  ======  =========  ============
Unit               Cells   Registers  Area (um2)
=================  ======  =========  ============
siddon_setup       26,913  1,879      324,963
response_lookup    1,024   372        23,763
collect            1,088   272        20,590
lor_intake         992     237        18,606
subray_gen         1,291   130        17,554
dispatch           637     192        13,014
image_router       630     180        12,527
ahb_regs           655     134        11,380
top level logic    428     6          3,844
Total              33,658  3,402      446,239
=================  ======  =========  ============

The placed top has 37,033 cells of 525,465 um2, which needs
1,010,500 um2 of free core at 52%. The core is 2010.96 um high (532 rows),
and the copies, the table and the halos take about 200,000 um2 of the
spine, so the spine is 600.00 um wide (1250 sites). The die is
2 x 1110.24 + 600.00 + 2 x 9.60 = 2839.68 um wide and
2 x 994.14 + 22.68 + 2 x 7.56 = 2026.08 um high, 1.40:1. Siddon setup is
73% of the top's area, which makes the spine 1.7 times the plan's 350 um.
With lanes of the plan's 1.23:1 the top would be 1.54:1, and with square
lanes 1.26:1.

2.3 Regions
-----------

The spine is measured in three regions. The centre region spans the four
lane port groups, 150 um either side of the channel, and holds dispatch
and the image router. The north half lies above it and the south half
below it.

2.4 Power grid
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
their width and pitch follow from that current. At full load the block draws
224.27 mW, 187 mA at 1.2 V, in the top's whole sign-off run at commit
``3e2bd69``: 44.49 mW in each lane and 46.31 mW in the top's own cells and
SRAMs. Each edge feeds half of it, the two lanes on its side (I_l = 74.2 mA)
and half the spine (I_s = 19.3 mA). The lanes take their current off the
straps over the a = 1119.84 um from the die edge to the spine, and the spine
over the b = 300 um from its edge to the centre line. With each load spread
evenly along its length, the drop at the centre line is::

    V = Rs / W x (a (I_s + I_l / 2) + b I_s / 2) = Rs / W x 66.0 A um

where Rs is 0.0145 ohm a square for TopMetal2 and W is the summed width of
one net's straps. The top's share is 1.0% of 1.2 V (12 mV), and the grid is
held to about 0.7% (8.4 mV) because timing closure will still move cells.
Up to about 2 mV of that lies in the spine below TopMetal2 (see below), so
the straps are given about 6 mV, which needs W of at least 160 um, 7.9% of
the 2010.96 um core height. The straps were chosen at the 201.6 mW of the
grid runs at ``38d4abc`` (60.7 A um, at least 147 um), and they hold at the
whole runs' power too. The following table gives the 1.0 straps and the
chosen ones at 224.27 mW.

=========================  ======  =======  ===================  ===============
Straps of one net          Count   W (um)   W over core height   Drop, estimate
=========================  ======  =======  ===================  ===============
2.2 um at 75.6 um (1.0)    27      59.4     3.0%                 16.1 mV, 1.34%
4.0 um at 37.8 um          53      212.0    10.5%                4.5 mV, 0.38%
=========================  ======  =======  ===================  ===============

The straps stay under 5 um, from which the kit asks 5 um of spacing along
parallel runs over 50 um. The top's signals use almost no TopMetal2 (0.34%
of its tracks in the global route with the 1.0 straps), so the wider and
denser straps cost no routing. The pitch of 37.8 um also feeds each lane's
TopMetal1 straps twice as often. At the edges each strap end carries about
1.8 mA, far under the 64 mA that TopMetal2's 16 mA/um allows a 4 um
strap.

In the spine, the drop below TopMetal2 lies mostly in the via stacks from
TopMetal1 down to the rails, about 18 ohm each as in the lane. At 75.6 um a
stack feeds about 18 uA on average (the spine's 38.6 mA over 600 by 2011 um)
and several times that in the densest part of ``siddon_setup``. In the grid
runs at about 201 mW, with the chosen TopMetal2 straps and TopMetal1 still
at 75.6 um, sign-off read the spine's cells between 2.5 and 4.4 mV, so up to
1.9 mV lay below TopMetal2. TopMetal1 at 37.8 um halves the current through
each stack, and the spread fell to 1.2 mV (2.5 to 3.7 mV). TopMetal1 straps
of 4.4 um at 75.6 um would have doubled the cuts instead, but their wider
via stacks took Metal2 and Metal4 tracks beside the west lanes' port groups,
and the global route overflowed by four tracks there. The spine's TopMetal1
use in the global route is 38% with the chosen straps, with no overflow. The
whole sign-off run of the top at ``3e2bd69`` reads the top's drop at 0.318%
on ``VDD`` and 0.314% on ``VSS`` with the chosen grid (kakapo-fp integration
notes, section 4).

2.5 Scan
--------

Chains 0 to 3 run through the four lanes' chains in turn, as the RTL
connects them, and then through the top's flops on ``clk``. Chain 4 holds
the top's flops on ``hclk``. The top's share of chains 0 to 3 is 828, 828,
828 and 826 flops, and chain 4 has 92.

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

The following table gives both levels after global placement, detailed
placement and repair, at commit ``76927b6`` of the RTL, timed at
slow_1p08V_125C with ideal clocks, 5% derates and 0.25 ns of setup
uncertainty, on placement parasitics.

===============================  ================  ================
Figure                           kfp_lane          kfp_top
===============================  ================  ================
Die (um)                         1110.2 x 994.1    2839.7 x 2026.1
Placed cells                     25,209            37,033
Utilization                      52.1%             52.0%
Worst region                     52.4% (band)      52.8% (centre)
Worst slack                      +0.698 ns         -0.241 ns
Total negative slack             0                 -1.834 ns
===============================  ================  ================

The figures are the same with the test pins free and with them held at
their functional values. The lane's worst path runs through the MAC's sum
of products, and the top's through 43 cells of siddon_setup, from
``s5_q`` to ``rest_q``. The top is timed with the lane's placed Liberty
view, so paths inside the lanes are left out and the top's figures are
estimates. These are the first placement, at 8.5 ns, and section 6 gives
release 1.1 as routed at 8.0 ns.

5 Clock tree and routing
========================

5.1 Clock tree
--------------

Each level gets one tree for ``clk``, and the top a second one for ``hclk``.
Leaf clusters hold at most 8 sinks, because the cells' fanout limit of 8
binds the tree too, and skew is bounded at 0.15 ns in the lane and 0.08 ns
at the top. With a bound of 0.15 ns the top's tree at 8.0 ns left 0.196 ns
of skew against the setup sharing loop of ``siddon_setup``, which put that
loop at -0.127 ns. The lane's clock gate is never copied, so it stays 12 um
inside the clock port and drives the whole lane tree. The top's tree takes
the lanes' insertion delay from their timing views, so each lane's clock pin
is reached early by that much. After the tree the constraints are read again
with the tree built, so the port delays count from the registers' mean clock
arrival, and the enables of the clock gates are timed against the gate's own
clock pin, which is the earliest point of the tree.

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
capacity. The following table gives the share of each layer's tracks that
is held back.

===========  ======  =====
Layer        Lane    Top
===========  ======  =====
Metal2       0.50    0.15
Metal3       0.40    0.25
Metal4       0.15    0.15
Metal5       0.15    0.05
TopMetal1    --      0.15
TopMetal2    --      0.15
===========  ======  =====

At 8.0 ns the repair buffers and, at the top, the via stacks of the spine's
denser TopMetal1 straps left single gcell edges one track over, so both
levels hold back less of Metal2 and Metal3 than in release 1.0 (lane 0.60
and 0.50, top 0.25 and 0.30). The top holds back less on Metal3 and Metal5,
because the image port crosses the 22.68 um channel between the eastern
lanes on those two layers, and less on Metal2, because the lane edge halves
the gcells beside the port groups and the broadcast buses run upright there.
Every signal input of the lane gets an antenna diode beside its pin inside
the lane, 247 in all, which the lane's abstract gives as diffusion area on
the pin, since the router's own check had passed five nets at lane pins
whose antenna ratio sign-off put at 219 to 451 against the limit of 200.
Each scan chain reaches its port through an AND gate with ``scan_en``, so
that the scan outputs are 0 in functional mode. Filler cells without decap
go in before the detailed route, and the GDS is merged by KLayout from the
routed DEF and the cells', SRAMs' and lane's own layouts.

6 Routed results
================

The following table gives both levels of release 1.1 as routed by flow
``b536456`` at 8.0 ns, with the RTL of commit ``1b2e196``, timed on
extracted wires with 5% derates and 0.25 ns of setup uncertainty. The
flow's figures are at slow_1p08V_125C for setup and fast_1p32V_m40C for
hold, with ``scan_en`` free. Sign-off's are from the whole runs at
``3e2bd69`` (``runs/closure_125.rst``), where cells and area are counted
without fill.

=====================================  ================  ================
Figure                                 kfp_lane          kfp_top
=====================================  ================  ================
Cells, without fill                    26,523            39,228
Cell area                              432,929 um2       549,614 um2
Utilization placed                     52.4%             53.4%
Setup WNS after the tree               +0.583 ns         +0.244 ns
Hold WNS after the tree                +0.100 ns         +0.102 ns
Setup WNS at global route              +0.611 ns         +0.433 ns
Hold WNS at global route               +0.030 ns         +0.132 ns
Setup WNS routed                       +0.614 ns         +0.408 ns
Hold WNS routed                        +0.068 ns         +0.127 ns
Setup and hold WNS, sign-off           +0.673, +0.048    +0.311, +0.100
Total negative slack                   0                 0
Global-route overflow                  0                 0
Router violations                      0                 0
Wire length                            1.36 m            2.21 m
=====================================  ================  ================

The lane's hold figures are against data 0.1 ns ahead of its clock edge at
the stream inputs (timing constraints, section 3.4). Before repair the
tree left the lane's hold at -0.253 ns, into the SRAM data inputs, and the
top's setup at -1.413 ns and shift hold at -1.848 ns, on the crossings from
``hclk`` registers to the response copies. Release 1.0's layouts at 8.5 ns
had +0.969 and +0.082 ns (lane) and +0.357 and +0.107 ns (top) in sign-off.
