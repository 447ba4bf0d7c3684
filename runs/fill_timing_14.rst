====================================
Fill timing of release 1.4, estimate
====================================

Both levels of release 1.4 hand off a GDS that carries floating metal fill,
while sign-off extracts the routed DEF, which carries none. The capacitance
that the fill adds to every routed net is therefore missing from sign-off's
timing. This record estimates that effect on both levels and shows that
each keeps more setup and hold slack than the estimate. ``make fill-timing``
runs the estimate (``flow/lib/fill_timing.tcl``) and fails on a level that
does not.

1 Method
========

A layout session loads a level's final database with both corners and
both modes, as the final stage does, extracts it with the final stage's
extraction and times it. It then adds metal fill held at the supply on
every layer that the level's fill script fills (Metal1 to TopMetal1 in the
lane, Metal1 to TopMetal2 in the top), at that layer's fill space to other
metal (0.42 um on Metal1 to Metal5, 3 um on TopMetal1 and TopMetal2, as in
the fill script), in pieces of at most 10 by 20 um. It extracts again, times
again and saves nothing. Fill held at the supply loads a wire with its whole
coupling, where floating fill passes on only the series part of it, so held
fill bounds floating fill from above wherever it covers as much area.

The layout tool keeps a held piece only where a via can tie it to supply
metal or to fill already held on the layer above or below. It therefore
fills in three passes (up, down, up). On the lane a third pass added at most
0.3% of the die on a layer. Over the lanes the top fills TopMetal2 alone,
and the lane's abstract shows no metal below it to tie a piece to. A
TopMetal1 sheet on the ground net over each lane outline stands in for the
lane's own TopMetal1 there (its grid and fill, 42% of the lane's area),
which the top's extraction never sees, so that TopMetal2 fill can be held
over the lanes as well.

The filled GDS is measured by the share of the die that its fill covers on
each layer, from the fill script's log, because the database's density
counts no metal inside the cells and macros. Where the held fill covers less
than the GDS fill on a layer, each endpoint's loss is scaled by the largest
such shortfall (the scale). An endpoint's loss is its slack without fill
less its slack with fill, and a gain counts as no loss. The bound is the
least slack that any endpoint keeps after its scaled loss. Setup is read
at the slow corner and hold at the fast corner, in the functional and the
shift mode, over every endpoint, and the lane's hold from its stream inputs
(``ray_data*``, ``img_data*``, ``img_first``, ``ray_valid``, ``img_valid``,
``cnt_ready``) is read apart. A level passes when every slack with fill and
every bound is positive.

2 Fill
======

The following table gives, for each layer, the fill space, the share of the
die that the GDS fill covers, the share that the held fill covers, their
ratio, and the layer's density with the held fill as the layout tool gives
it. The GDS density is the global density of the filled GDS over the lane
outlines and over the top's die, from the top's density report. The
tool's density counts only the database's own metal, so it reads lower than
the GDS figure on the layers that the SRAMs use (Metal1 to Metal4). It
stops at the aim of 60% on the lane's Metal5 and TopMetal1.

=======  =========  =======  ==========  ==========  =====  ============  ============
Level    Layer      Space    GDS fill    Held fill   Ratio  Held density  GDS density
                    (um)     (% of die)  (% of die)         (%)           (%)
=======  =========  =======  ==========  ==========  =====  ============  ============
lane     Metal1     0.42     9.5         9.1         1.05   46.2          43.7
lane     Metal2     0.42     19.1        17.2        1.11   36.3          38.5
lane     Metal3     0.42     17.5        16.6        1.06   38.9          40.0
lane     Metal4     0.42     22.9        22.6        1.01   44.7          45.4
lane     Metal5     0.42     37.8        45.4        0.83   60.0          52.0
lane     TopMetal1  3.00     36.5        54.2        0.67   60.0          42.3
top      Metal1     0.42     3.8         2.9         1.29   44.1          44.3
top      Metal2     0.42     5.5         4.7         1.18   34.8          38.6
top      Metal3     0.42     5.3         4.3         1.25   35.3          40.1
top      Metal4     0.42     5.1         4.0         1.27   35.7          44.6
top      Metal5     0.42     9.7         11.3        0.86   56.4          51.4
top      TopMetal1  3.00     2.8         4.2         0.67   36.0          39.3
top      TopMetal2  3.00     20.8        34.4        0.60   55.6          42.1
=======  =========  =======  ==========  ==========  =====  ============  ============

The scale is 1.11 on the lane (Metal2) and 1.29 on the top (Metal1). The
top's held fill falls short mainly in the channels and margins, which hold
no supply metal to tie to. Of the top's TopMetal2 fill in the GDS, 16.6% of
the die lies over the lanes and 4.3% on the top's own area, measured on the
filled GDS.

3 Timing
========

The following table gives the worst slack in ns of each check without and
with the held fill, its change, the largest loss of any one endpoint, and
the bound. Both levels are the final databases of the release 1.4 build
(flow ``0555ecc``).

=====  ==================  =======  =========  =======  ========  =======
Level  Check               Without  With fill  Change   Largest   Bound
                                                        loss
=====  ==================  =======  =========  =======  ========  =======
lane   setup, functional   +0.440   +0.390     -0.050   0.553     +0.384
lane   hold, functional    +0.040   +0.064     +0.024   0.009     +0.040
lane   setup, shift        +20.346  +20.171    -0.174   0.553     +20.152
lane   hold, shift         +0.072   +0.101     +0.029   0.009     +0.072
top    setup, functional   +0.347   +0.157     -0.190   0.469     +0.100
top    hold, functional    +0.110   +0.114     +0.003   0.025     +0.110
top    setup, shift        +3.604   +3.529     -0.075   0.469     +3.507
top    hold, shift         +0.110   +0.114     +0.003   0.037     +0.110
=====  ==================  =======  =========  =======  ========  =======

Both levels pass. The lane loses 0.050 ns of functional setup and gains
hold, since the fill slows data paths more than it moves the clock
arrivals at their registers. The lane's largest single loss (0.553 ns, at
``u_image_memory.img_ready_q``) falls on an endpoint with more slack than it
loses. The top loses the most: 0.190 ns of functional setup, on the Siddon
setup's ``length_sq_q`` and ``crossing_q`` registers, whose paths run long
wires through the spine::

    u_siddon_setup.length_sq_q[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.977    8.820    0.157 (MET)
    u_siddon_setup.crossing_q[99]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.977    8.808    0.170 (MET)

``length_sq_q[28]`` goes from about +0.35 ns without fill to +0.157 ns with
it, and its bound of +0.100 ns is the smallest figure of the estimate. Hold
moves by a few ps at the top. A run that also laid the TopMetal1 sheet over
the top's three SRAMs lost 0.041 ns more setup. The sheet stands only for
the lanes' own TopMetal1, so it is laid over the lanes alone.

4 Stream inputs of the lane
===========================

The following table gives the lane's worst hold slack in ns from its
stream inputs, without and with the held fill. The worst port is
``ray_valid`` in every case.

============================  =======  =========  =======
Check                         Without  With fill  Change
============================  =======  =========  =======
hold, functional, fast        +0.040   +0.064     +0.024
hold, shift, fast             +0.140   +0.164     +0.024
============================  =======  =========  =======

The fill raises this hold by 0.024 ns, so the stream inputs lose nothing.
The input delays refer to a register clock pin near the mean clock arrival,
which the fill delays about as much as the other registers' clock pins,
while the fill slows the data path from the port.

5 Against sign-off
==================

The sign-off runs in the build folder were made on the release 1.3 DEF of
each level, which is also the DEF whose filled GDS gave the shares of
section 2, and not on the release 1.4 databases of section 3. The lane's
release 1.3 DEF was therefore loaded into a database of its own and run
through the same check (``make fill-timing BUILD=...
FILL_TIMING_LEVELS=kfp_lane``, on a build folder that holds that database
and the kit). The following table gives sign-off's figures and the flow's
on that DEF, in ns. The top of release 1.3 could not be run, because its
lane timing views were no longer at hand.

=================  ========  ===============  ===============  =========
Lane check         Sign-off  Flow, no fill    Flow, held fill  Bound
=================  ========  ===============  ===============  =========
setup, functional  +0.599    +0.546           +0.475           +0.464
hold, functional   +0.027    +0.037           +0.062           +0.037
setup, shift       +20.495   +20.585          +20.391          +20.382
hold, shift        +0.032    +0.053           +0.103           +0.053
=================  ========  ===============  ===============  =========

The flow reads 0.010 ns more functional hold than sign-off, which scales
the capacitance by 0.88 at the fast corner and adds 5% derates, and its
worst hold is on ``ray_valid`` too. The fill raises that hold by 0.025 ns
here, so sign-off's +0.027 ns on the stream inputs is not expected to
fall with fill. The scale on this database is 1.05. Loading the release
1.4 lane's DEF the same way gives exactly the figures of its final database
(+0.440 and +0.040 ns without fill).

6 Planted case
==============

``make check-planted-fill-timing`` cuts the lane's clock period by 0.42 ns
in a copy of its functional SDC (``tests/cases/fill_timing_short_clock``),
which leaves setup positive without fill and negative with it. The check
fails as it must::

    check-planted: fill_timing_short_clock fails as it must
      Error: fill_timing.tcl, 286 fill_timing: FAIL, kfp_lane: setup_func slack with fill -0.030 ns is
      negative; setup_func slack of u_mac.p_sum[31]$_DFF_PN0_/D less its estimated loss is -0.036 ns

7 What was not run
==================

The estimate rests on the flow's nominal extraction with held fill. It was
not made with sign-off's extraction, which scales the capacitance by 1.12 at
the slow corner, so the fill's setup loss in sign-off's terms may be up to
12% larger. A scratch run with the scale raised by that factor (1.24 on the
lane, 1.44 on the top) left the lane's bound at +0.378 ns and the top's at
+0.063 ns, at ``crossing_q[99]``. The top's Siddon setup thus keeps the
least margin over the fill. No extraction was made with floating fill,
and the GDS fill itself was not read into the database. The scale takes the
shortfall of held fill as if the timing loss grew with the fill area, which
holds to first order only. The figures of section 3 come from the release
1.4 databases and the fill shares from the release 1.3 GDS, since the fill
of the release 1.4 GDS had not been run. The top of release 1.3 was not run
(section 5). No whole sign-off run was made.
