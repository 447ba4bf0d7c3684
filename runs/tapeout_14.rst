=================================================
Spare cells and control nets of release 1.4
=================================================

This record covers the layout runs that put the spare groups into both
levels of release 1.4 and cured the control nets, from the first placement
with spare groups to the routed lane and top that the whole sign-off runs
judged. Every run used 8 threads in one build folder and restarted from
the stage that changed. The RTL and the synthesized netlists are those of
release 1.3 (lane ``6506888abd6980a5``, top ``50c8e24cfe944301``). Slack is
the flow's, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, unless a
line says otherwise. The fill and its timing are recorded in
``fill_14.rst`` and ``fill_timing_14.rst``.

1 Lane
======

The first placement put 36 groups on the lane's two grids, 24 in the band
and 12 in the east strip, and placed with +0.271 ns. Its global route
stopped five tracks over::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    bbox = (972.0000, 144.0000) - (979.2000, 151.2000)   capacity:19 usage:20
    bbox = (1000.8000, 144.0000) - (1008.4800, 151.2000) capacity:16 usage:17
    bbox = (784.8000, 187.2000) - (792.0000, 194.4000)   capacity:6 usage:7

Two edges lay at the north end of the port group, where a group stood
beside the port buffers at (933.6, 75.6) um, and three at bank 1's
north-east corner. The groups were then kept 80 um, and later 50 um, off
the port group's edge and its north end. The port end cleared, and one
Metal4 edge at the bank corner (820.8, 187.2) stayed one track over at
0.15 with 40% of Metal4 used, so the lane's Metal4 holds back 0.10. The
lane then routed with no overflow and no router violation, at +0.617 ns
setup and +0.046 ns hold.

2 Top
=====

The first top placement put 48 groups on the spine's three grids. With the
reset root split (section 3) it routed with no overflow at +0.377 ns and
+0.113 ns. Each later change of the lane's views moved the top's
placement, and three global routes stopped on single edges:

* one Metal4 track at the east channel's mouth, (1548.0, 921.6) um, beside
  a group that stood in the band between the channels, where the image bus
  enters the spine. The groups keep out of that band since.
* two tracks on Metal4 and TopMetal1 along the reciprocal table's north
  edge, (1094.4, 576.0) and (1152.0, 576.0) um, with a group 5 um above the
  table. The groups keep 20 um from every macro and lane since.
* one to three tracks at the same table corner and one Metal2 track at the
  west channel's mouth, in gcells that the table's and the lanes' edges
  cut, after the reset tree's buffers grew (section 3). A half-density
  blockage over the table's north-east corner left two, and Metal4 held back
  at 0.05 and Metal2 at 0.10 left one with the blockage and none without
  it. The top keeps the two settings and no blockage.

The top then routed with no overflow and no router violation. An early
lane run found every spare flop's ``CLK`` open, because the Liberty view
makes it a clock pin and the tie step tied signal pins only. The floorplan
check's tie rule failed on all 72 lane and 96 top pins, and the flow ties
``CLK`` with the other inputs since. The first whole lane run then stopped
its netlist reading on a tie cell and its net of one name::

    ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the same name was already created

The tie nets take the suffix ``_net`` since.

3 Control nets
==============

The layout tool's glitch estimate comes with its design repair. In release
1.3 the flow's logs named one net, the core reset's root, at 0.64 of the
supply at placement and after the tree. In release 1.4 each lane branch of
the tree has a driver of its own beside the root, so no net runs from the
centre to two lanes, and the estimate named other nets of the tree in
turn, each of which was cured at its cause:

=================================  ======  ==================================================
Net                                Figure  Cure
=================================  ======  ==================================================
``reset_tree_root_net``            0.64    one driver for each lane branch beside the root
``reset_tree_spine_0_0_net``       0.63    leaf groups span at most 100 um (its loads lay
                                           790 um apart)
``reset_tree_spine_1_0_net``       0.62    trunk levels driven by ``sg13g2_buf_16``
``u_ahb_regs._043_``               0.91    the design repair runs after every global route
=================================  ======  ==================================================

The first build with the span limit never finished its placement stage.
Above the leaves the tree's groups were single buffers more than 100 um
apart, so a level made no fewer buffers than the one below it, and the
stage was stopped after 30 minutes. The limit holds for the leaf level
alone since.

A repair cures what it can, so a reading of the estimate from a repair
names only the nets held from repair, such as the planned tree. The check
therefore holds every net, reads the net that the warning names, frees it,
and repairs again until no warning is left. Read so, release 1.3's top
after its global route shows two nets, the worst ``u_ahb_regs._043_``,
hresetn's bypass select before the ``hclk`` reset tree, at 0.90 of the
supply, which the flow had cured at placement and the global routes had
opened again. The first honest read of release 1.4 gave three nets there
(0.91 at worst), and the global-route stage now runs the design repair
after every global route. With that, ``make check-control-nets`` reads
no net at either level, after global route or on the final database, and
no stage log of either level prints the warning.

Clock, scan enable and test mode nets are judged by their largest coupling
to one neighbour against their own capacitance with pins, on extraction
with couplings kept. Before the cure, the lane had four scan enable nets
and its ``test_mode`` port net at 0.26 to 0.44, the top none. The flow
spaces each such net with double spacing after the detailed route and
routes it again, which took the lane's four nets from 0.26 to 0.44 down to
0.06 to 0.15 at unchanged slack. In an earlier build spacing left the lane's
``test_mode`` stub at 0.27 (0.29 before). That stub runs 14.5 um from its
pin to its buffer, and its neighbours are the port pins beside it. A port
net is the inner end of a net that the top drives, so it is judged at the
top, where the top's ``test_mode`` nets reach 0.17 at most.

4 Results
=========

The following table gives the flow's figures of the layouts that the whole
sign-off runs judged, beside release 1.3 (``outlines_13.rst``).

==========================  ==============  ==============  ==============  ==============
Figure                      kfp_lane 1.3    kfp_lane 1.4    kfp_top 1.3     kfp_top 1.4
==========================  ==============  ==============  ==============  ==============
Spare groups                -               36              -               47
Utilization placed          69.1%           71.0%           70.1%           71.9%
Setup at placement          +0.424 ns       +0.362 ns       -0.735 ns       -0.570 ns
Setup, hold after the tree  +0.474, +0.101  +0.504, +0.100  +0.296, +0.101  +0.220, +0.101
Setup, hold, global route   +0.494, +0.033  +0.447, +0.027  +0.395, +0.107  +0.321, +0.100
Setup, hold routed          +0.546, +0.037  +0.440, +0.040  +0.366, +0.129  +0.347, +0.110
Global-route overflow       0               0               0               0
Router violations           0               0               0               0
Glitch estimate, flagged    0               0               2 (0.90)        0
==========================  ==============  ==============  ==============  ==============

The lane's setup fell by 0.067 ns at its global route, where the design
repair that now follows every global route put 136 buffers on nets that
the global routes left over a limit and resized 35 cells. Its worst path
in sign-off is the recovery check from ``rst_n`` through
16 of those buffers to ``u_image_memory.word_q[11]`` (+0.423 ns in the
first whole run). The lane's hold stays on ``ray_valid``'s port register.

5 Not run
=========

No noise analysis of data nets was run, and the layout tool's crosstalk
repair of data nets stays off. The glitch estimate covers only nets ahead
of set and reset pins and into blocks. The coupling share of the other
control nets is a charge-sharing bound that ignores the driver, so it
judges rather than measures a glitch.
