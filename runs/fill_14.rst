=====================================
Fill and density of release 1.4
=====================================

Release 1.3 carries no fill, and its top misses the kit's global density
rules on every metal layer (Metal1 33.2%, Metal2 18.5%, Metal5 12.6%,
TopMetal1 8.5%, TopMetal2 21.3% against 35% and 25%). These runs add fill
to both levels with ``scripts/fill_gds.py`` and judge the density where
the chip sees it, on the top's merged GDS with every lane layer in place.
Every run read the release 1.3 layouts (the routed DEFs and merged GDS of
commit ``100edd4``), which have the outlines of release 1.4, copied into
one build folder. The top's GDS was merged again by the make rule from the
lane's filled GDS. Fill script and density figures are those of commit
``0cb2264``.

1 Fill
======

Each level's fill is drawn in its own top cell on the kit's filler
datatype (22). Metal fill keeps the kit's fill space to every shape on its
layer outside the blocks (0.42 um, MFil.c; 3 um on the top metals,
TM1Fil.c and TM2Fil.c). The die edge and the outline of every block that
draws on the layer keep the same distance, so no fill stands within
0.42 um (3 um on TopMetal1) of a lane's edge on either side of it. The
SRAMs are judged by their outline on Metal1 to Metal4, and the lanes by
theirs on Metal1 to TopMetal1, so TopMetal2 is the only layer that the
top fills over a lane. A regular pattern of 5 by 2 um shapes (10 by 5 um
on the top metals) goes first, and what is left between wires takes
pieces from 1 to 5 um wide (5 to 10 um on the top metals), 0.42 um apart
(3 um). Activ and GatPoly fill (3.4 um Activ squares with a 1.4 um GatPoly
bar that passes their sides by 0.3 um) stands only outside every cell and
block outline, 1.1 um away from them and from the die edge.

The following table gives the fill that each level received, with the run
time at 4 threads.

==========  ==============  ===============  ===========================
Layer       Lane shapes     Top shapes       Share of the level's die
==========  ==============  ===============  ===========================
Metal1      11,950          21,447           9.5% lane, 3.8% top
Metal2      23,950          34,354           19.1% lane, 5.5% top
Metal3      20,524          31,296           17.5% lane, 5.3% top
Metal4      22,626          25,991           22.9% lane, 5.1% top
Metal5      37,381          48,762           37.8% lane, 9.7% top
TopMetal1   6,592           2,422            36.5% lane, 2.8% top
TopMetal2   -               19,578           20.8% top
Activ       0               4,137            1.0% top
Run time    2 min 0 s       3 min 1 s
==========  ==============  ===============  ===========================

The lane takes no Activ fill, because its margin between core and die is
one row (3.78 um) and ten sites (4.8 um), too narrow for a 3.4 um square
1.1 um from both sides, and its macro halos hold row fill cells. Two runs
of the lane's fill gave the same GDS digest (``de1ec5511c9cb896``).

2 Density
=========

``make check-density`` runs ``scripts/density_report.py`` on the filled
top. The following table gives its figures at the die, and over one lane
outline, which the other three match within 0.1 point (TopMetal2 from
42.3% to 43.0%, as the top's straps cross the copies at different
offsets).

==========  ===============  ===============  ==============  ==================  =========
Layer       1.3 top, global  Top, global      Top, windows    Lane outline        Bounds
==========  ===============  ===============  ==============  ==================  =========
Activ       35.7%            36.7%            35.9 to 38.1%   36.5%               35 to 55
GatPoly     19.3%            19.8%            -               19.8%               15 or more
Metal1      33.2%            44.3%            43.5 to 46.4%   43.7%               35 to 60
Metal2      18.5%            38.6%            35.6 to 39.7%   38.5%               35 to 60
Metal3      21.4%            40.1%            37.4 to 40.8%   40.0%               35 to 60
Metal4      21.9%            44.6%            36.8 to 47.0%   45.4%               35 to 60
Metal5      12.6%            51.4%            43.9 to 53.3%   52.0%               35 to 60
TopMetal1   8.5%             39.3%            -               42.3%               25 to 70
TopMetal2   21.3%            42.1%            -               42.3%               25 to 70
==========  ===============  ===============  ==============  ==================  =========

Windows are 800 um, moved by 400 um, with a last row and column on the
top and right edges, as in the kit's density deck; their bounds are 25 to
65% for Activ and 25 to 75% for the metals. The kit's density deck
(``run_drc.py --density_only``, 2 threads) gave no marker on the filled
top and the same global figures, in 12 min 36 s::

    Metal2     Density % = 38.64%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 42.12%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The report took 9 min 52 s at 2 threads. Activ is the closest to a bound,
1.7 points above its global minimum, and most of it is the cells' own.
Metal2 follows, 3.6 points above globally and 10.6 points in its worst
window. Run on the 1.3 top, the report fails on seven layers. The planted
case of ``make check-planted-density`` judges the lane's unfilled GDS as a
chip of its own and fails on Metal2::

    die   Metal2  19.5      35 to 60  17.6 to 19.8  25 to 75  Mn.j, Mn.k, M2Fil.h, M2Fil.k  FAIL
    density_report: FAIL, kfp_lane is outside the kit's density bounds or lacks a layer

3 Design rules
==============

The kit's main rules (``run_drc.py --mp=4 --disable_extra_rules
--no_density``) ran on the lane's filled GDS in 37 min 43 s. Its only
markers are 2048 of metal1_pin_Offgrid, on the Metal1 pin shapes (8/2) of
the upper 512x64 SRAM, for example at (742.849, 738.72). The fill draws
nothing on a pin datatype, so these come from the kit's macro layout and
are not fill's. Each part of that run used 15 threads, because
``run_drc.py`` passes its density thread count, which defaults to the
machine's cores, to every part, so later runs set ``--density_thr``. The
lane's GDS was filled once more after that run, with the fixed shape order
of ``0cb2264``, and its fill is the same shape for shape (XOR of every
filler layer empty).

The filler tables of the main rules (activfiller, gatpolyfiller,
metalnfiller, topmetal1filler, topmetal2filler) ran on the filled top in 4
parts of 1 thread and gave no marker in 10 min 15 s. They hold each fill
shape to its largest width and to the drawn shapes that its rules name
(MFil.c, TM1Fil.c, TM2Fil.c, AFil.c to AFil.e, GFil.d and GFil.e), the
lanes' fill against the top's wires included.

``make check-planted-fill-edge`` plants a 1 by 2 um Metal3 fill shape in
the lane, 0.05 um inside its lower edge at (1550.9, 929.93), where a top
Metal3 wire in the channel runs 0.32 um outside the outline. The kit's
back-end rules run on a 22 um window of the filled top around it. The
window without the shape gives no marker, and with it the run fails on
M3Fil.c alone (0.37 um)::

    check-planted-fill-edge: the window without the planted shape is clean
    check-planted: fill_lane_edge fails as it must
      Violated rules are : {'M3Fil.c'}

4 Sign-off of the filled lane
=============================

``signoff run signoff/kfp_lane.toml --only drc,lvs`` (3 threads) ran on
the lane's filled GDS of ``0cb2264`` with the 1.3 netlist and DEF. LVS
passed (10 of 10 items, 432 s), so no fill shape touches a net. DRC, which
also runs the kit's extra rules, failed on the filler width and space of
Metal2 to Metal5, in 1015 s::

    fail rule/M2Fil.a1: 528 of 'Min. Metal2:filler width = 1.00' at (799.44, 676.20) in kfp_lane
    fail rule/M2Fil.b: 469 of 'Min. Metal2:filler space = 0.42' at (82.56, 445.41) in kfp_lane
    fail rule/M3Fil.a1: 384, M3Fil.b: 198, M4Fil.a1: 110, M4Fil.b: 37, M5Fil.a1: 60, M5Fil.b: 30

The main rules check only the filler's largest width and its space to
drawn metal, so the earlier runs could not see this. The markers lie on
the pieces between wires. The opening that drops slivers also cuts a
piece at a narrow neck into two parts, as close as 0.085 um, and leaves
some parts narrower than 1 um across a 5 nm jog. Commit ``f5db2f4`` drops
every piece that a width, space or notch check flags. A flat check of the
lane's filler shapes with the same figures gives the counts of sign-off
on the old GDS and none on the new one.

==========  ======================  ======================
Layer       Width, space (0cb2264)  Width, space (f5db2f4)
==========  ======================  ======================
Metal2      528, 469                0, 0
Metal3      384, 198                0, 0
Metal4      110, 37                 0, 0
Metal5      60, 30                  0, 0
==========  ======================  ======================

The lane's Metal2 fill falls from 19.1% to 18.4% of its die, Metal3 from
17.5% to 17.1%. With both levels filled again by ``f5db2f4`` and the top
merged from the new lane GDS, the flat check finds no marker on any filler
layer of the top either, and ``make check-density`` passes (9 min 37 s at
4 threads) with Metal2 at 37.9% globally and 34.8 to 39.0% in its windows,
Metal3 at 39.7%, and every other layer within 0.2 point of section 2.

5 Not run
=========

Sign-off's drc was not run again on the lane's GDS of ``f5db2f4``, and
the kit's main rules ran on the filled top only in their filler tables,
with its extra rules on neither level. The figures of sections 1 to 3 are
those of ``0cb2264``. The effect of fill on
setup and hold was not estimated. The make rules for the filled GDS were
run with ``make -o`` on the copied 1.3 ``final.gds`` and ``final.odb``,
so the flow before the GDS merge was not rebuilt.
