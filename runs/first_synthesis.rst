==========================================
First synthesis and the sub-ray count
==========================================

The full RTL was synthesized for the first time with four sub-rays per pair,
at the slow corner with registers kept by name (lane at ``741dcd5``, top at
``3cb2039``). The counts came out far above the plan's 17,000 cells a lane
and 13,000 for the top.

=====================  ===========  ===========
Unit                   Cells        Registers
=====================  ===========  ===========
kfp_lane (NSUB 4)      32,024       5,091
kfp_top own logic      69,513       7,154
of which siddon_setup  62,527       5,635
=====================  ===========  ===========

The lane was also synthesized at three and five sub-rays, 25,734 and 38,432
cells. With the top unchanged, the totals of four lanes and the top are about
172,400, 197,600 and 223,200 at three, four and five sub-rays, so three comes
nearest the 81,000 of the plan. ``kfp_pkg::NSUB`` was set to 3 and every
case regenerated (``4c825ad``).

Cause. ``siddon_setup`` carried the exact arithmetic of the specification in
17 stages at one sub-ray per cycle, with 24 multipliers (three of 34x18) and
5,635 pipeline registers. The plan had counted about five multipliers. In the
lane, the four 16x16 MAC products, one length product per tracer and two
segments of 172-bit records took most of the area.

What followed: the setup was rebuilt to share its multipliers (see
``setup_area.rst``), and the lane's record queue, MAC and merge were reduced
(``acd61f9``, ``bb7670a``), to 22,494 lane cells. Nothing here was placed.
