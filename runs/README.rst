==============
kakapo-fp runs
==============

Each run that decided something has a short record in this folder. The
following table lists the runs, with the stage that each reached and its
figures at the slow corner (slow_1p08V_125C, 5% derates, 0.25 ns setup
uncertainty), with hold at the fast corner. A dash means the run did not
reach the stage that gives the figure, or did not take it. A run of stage
"routed, timing" is sign-off's timing groups on a routed database, which
give no DRC count and no area.

==========================  =========  ============  ===============  ===========  ===========  ==========  ==========  ============  ===================================
Run                         Commit     Level         Stage reached    WNS (ns)     TNS (ns)     Hold        Overflow    DRC markers   Area (standard cells, um2)
==========================  =========  ============  ===============  ===========  ===========  ==========  ==========  ============  ===================================
first_synthesis (NSUB 4)    741dcd5    kfp_lane      synthesis        -            -            -           -           -             497,847
first_synthesis (NSUB 4)    3cb2039    kfp_top       synthesis        -            -            -           -           -             923,644
setup_area                  b776952    kfp_top       synthesis        0.15 (est.)  -            -           -           -             344,825 (siddon_setup alone)
placement                   3316471    kfp_lane      global place     +0.698       0            -           -           -             339,256 after synthesis
placement                   3316471    kfp_top       global place     -0.241       -1.834       -           -           -             446,239 after synthesis
routing                     98c60a9    kfp_lane      sign-off         +1.122       0            +0.083      0           0             428,251 routed
routing                     98c60a9    kfp_top       DRC, stopped     +0.439       0            +0.097      0           8,334 (1)     545,443 routed
closure, builds 1 to 13     73ddd28    kfp_top       global route     -            -            -           0 to 277    -             -
closure                     73ddd28    kfp_lane      sign-off         +0.969 (2)   0            +0.082      0           0             429,100 routed
closure                     73ddd28    kfp_top       sign-off         +0.357 (2)   0            +0.107      0           0             540,025 routed
release, record runs        0f4d0cd    kfp_lane      sign-off         +0.969       0            +0.082      0           0             429,100 routed
release, record runs        0f4d0cd    kfp_top       sign-off         +0.357       0            +0.107      0           0             540,025 routed
release runs                d21a5ac    kfp_lane      release          +0.969       0            +0.082      0           0             429,100 routed
release runs                d21a5ac    kfp_top       release          +0.357       0            +0.107      0           0             540,025 routed
release 1.0, clean build    f8333d7    kfp_lane      release          +0.969       0            +0.082      0           0             429,100 routed
release 1.0, clean build    f8333d7    kfp_top       release          +0.357       0            +0.107      0           0             540,025 routed
closure_125, first top      0db12a2    kfp_top       routed, timing   +0.157 (3)   0            -           0           -             -
closure_125                 ea00f4d    kfp_lane      routed, timing   +0.673       0            +0.048 (4)  0           -             -
closure_125                 ea00f4d    kfp_top       routed, timing   +0.434       0            +0.111      0           -             -
closure_125, new grid       2a44d4e    kfp_top       routed, timing   -0.160       -            -           0           -             -
closure_125                 b536456    kfp_top       routed, timing   +0.311       0            +0.100      0           -             -
whole runs, 8.0 ns (5)      3e2bd69    kfp_lane      sign-off         +0.673       0            +0.048 (4)  0           0             432,929 routed
whole runs, 8.0 ns (5)      3e2bd69    kfp_top       sign-off         +0.311       0            +0.100      0           0             549,614 routed
record runs, 8.0 ns         753140d    kfp_lane      sign-off         +0.673       0            +0.048 (4)  0           0             432,929 routed
record runs, 8.0 ns         753140d    kfp_top       sign-off         +0.311       0            +0.100      0           0             549,614 routed
release 1.1, clean build    131ea11    kfp_lane      release          +0.673       0            +0.048 (4)  0           0             432,929 routed
release 1.1, clean build    131ea11    kfp_top       release          +0.311       0            +0.100      0           0             549,614 routed
release 1.1, new machine    baaa727    kfp_lane      release          +0.673       0            +0.048 (4)  0           0             432,929 routed
release 1.1, new machine    baaa727    kfp_top       release          +0.311       0            +0.100      0           0             549,614 routed
antenna, layer by layer     a1a9af0    kfp_lane      GDS              -            -            -           -           0 (6)         -
antenna, layer by layer     a1a9af0    kfp_top       GDS              -            -            -           -           0 (6)         -
eco_12, first routed ECO    -          kfp_top_eco   routed, timing   +0.408 (7)   0            +0.128 (7)  0           -             -
eco_12, lane unsigned       -          kfp_top_eco   LVS, stopped     +0.311       0            +0.100      0           8,192 (8)     550,030 routed
eco_12, lane whole run      ab22268    kfp_lane      sign-off         +0.673       0            +0.048 (4)  0           0             432,929 routed
eco_12, record run          3d93fc2    kfp_top_eco   sign-off         +0.311       0            +0.100      0           0             550,030 routed
release 1.2, clean build    e9aca8d    kfp_lane      release          +0.673       0            +0.048 (4)  0           0             432,929 routed
release 1.2, clean build    e9aca8d    kfp_top       release          +0.311       0            +0.100      0           0             549,614 routed
release 1.2, clean build    e9aca8d    kfp_top_eco   release          +0.311       0            +0.100      0           0             550,030 routed
release 1.2.1, clean build  fe224ef    kfp_lane      release          +0.673       0            +0.048 (4)  0           0             432,929 routed
release 1.2.1, clean build  fe224ef    kfp_top       release          +0.311       0            +0.100      0           0             549,614 routed
release 1.2.1, clean build  fe224ef    kfp_top_eco   release          +0.311       0            +0.100      0           0             550,030 routed
antenna in make signoff     fe224ef    kfp_lane      GDS              -            -            -           -           0 (6)         -
antenna in make signoff     fe224ef    kfp_top       GDS              -            -            -           -           0 (6)         -
antenna in make signoff     fe224ef    kfp_top_eco   GDS              -            -            -           -           0 (6)         -
outlines_13, Metal3 0.40    -          kfp_lane      global route     +0.474 (9)   0            +0.101      1           -             405,664 placed
outlines_13                 73620b7    kfp_lane      routed           +0.546       0            +0.037      0           0             405,664 placed
outlines_13, Metal4 0.15    -          kfp_top       global route     +0.296 (9)   0            +0.101      1           -             527,270 placed
outlines_13                 12a2368    kfp_top       routed           +0.366       0            +0.129      0           0             527,270 placed
whole runs, 1.3             73620b7    kfp_lane      sign-off         +0.599       0            +0.027 (4)  0           0             423,555 routed
whole runs, 1.3             5fac02d    kfp_top       sign-off         +0.431       0            +0.111      0           0             545,073 routed
release 1.3, clean build    100edd4    kfp_lane      release          +0.599       0            +0.027 (4)  0           0             423,555 routed
release 1.3, clean build    100edd4    kfp_top       release          +0.431       0            +0.111      0           0             545,073 routed
tapeout_14, first spares    -          kfp_lane      global route     +0.271 (10)  0            -           5           -             -
tapeout_14, spares routed   8a5a501    kfp_lane      routed           +0.617       0            +0.046      0           0             -
tapeout_14, spares, tree    -          kfp_top       global route     +0.299 (11)  0            +0.109      3           -             -
tapeout_14                  092fdec    kfp_lane      routed           +0.440       0            +0.040      0           0             416,572 placed
tapeout_14                  092fdec    kfp_top       routed           +0.347       0            +0.110      0           0             540,896 placed
lane whole run, unfilled    092fdec    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,280 routed
lane record, first fill     a20968b    kfp_lane      DRC, failed      +0.423       0            +0.028 (4)  0           1,908 (12)    439,280 routed
lane record, fixed fill     b0eb870    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
clean build b0eb870         b0eb870    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
clean build b0eb870         b0eb870    kfp_top       sign-off         +0.287       0            +0.113      0           0             556,865 routed
release 1.4, clean build    79e21a4    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
release 1.4, clean build    79e21a4    kfp_top       sign-off         +0.287       0            +0.113      0           0             556,865 routed
release 1.4, release runs   79e21a4    kfp_lane      release          +0.423       0            +0.028 (4)  0           0             439,277 routed
release 1.4, release runs   79e21a4    kfp_top       release          +0.287       0            +0.113      0           0             556,865 routed
fill_timing_14, held fill   0555ecc    kfp_lane      final, fill      +0.390 (13)  0            +0.064      -           -             -
fill_timing_14, held fill   0555ecc    kfp_top       final, fill      +0.157 (13)  0            +0.114      -           -             -
release_141, first top      -          kfp_top       global route     -            -            -           3           -             -
release_141, first top      979cb86    kfp_top       routed           +0.363       0            +0.114      0           0             -
release_141, 1.4 pins       -          kfp_top       global route     -            -            -           4           -             -
clean build e22de73         e22de73    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
clean build e22de73         e22de73    kfp_top       sign-off         +0.357       0            +0.116      0           0             557,650 routed
release 1.4.1, clean build  513fad5    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
release 1.4.1, clean build  513fad5    kfp_top       sign-off         +0.182       0            +0.109      0           0             562,664 routed
clean build 3a373c2         3a373c2    kfp_lane      sign-off         +0.423       0            +0.028 (4)  0           0             439,277 routed
clean build 3a373c2         3a373c2    kfp_top       sign-off         +0.182       0            +0.109      0           0             562,664 routed
==========================  =========  ============  ===============  ===========  ===========  ==========  ==========  ============  ===================================

(1) 142 NW.b1 and 8,192 metal1_pin_Offgrid markers when the whole run was
stopped in DRC, both traced in ``closure.rst``. (2) sign-off's figures from
the whole runs, in which both levels give SIGNOFF PASS; the flow's own are
+0.660 and +0.410 ns. (3) the first routed top at 8.0 ns, on the flow of
``0db12a2`` with the lane's 1.0 budgets scaled to 8.0 ns.
``closure_125.rst`` keeps only its worst setup endpoint, in the sharing loop
of ``siddon_setup``. (4) against stream data 0.1 ns ahead of the lane's
clock edge, the minimum input delay of the 8.0 ns budgets, and +0.148 ns
against data at the edge. (5) every check of both whole runs passed but
``record``, and ``levels`` at the top, before the 8.0 ns figures were
recorded. The record runs at ``753140d`` and the clean build of release 1.1
gave SIGNOFF PASS at both levels (``release_11.rst``). (6) antenna
markers of the layer-by-layer deck on the GDS of the ``baaa727`` build,
and from ``fe224ef`` on in ``make signoff`` (``antenna.rst``). (7) and (8) were runs of the working tree before
``7c9e79b``, whose layout stage had no hold padding yet. (7) the ECO
stage's own timing on nominal extraction,
with ``shift hold WNS -0.450`` on the new ``hclk`` to ``clk`` path into
ERROR bit 3, before the stage padded the new flops' data pins
(``eco_12.rst``, section 3). (8) the lane's GDS had been written again and
the lane had not yet passed a whole run on it, so the top's DRC read the
lanes in full (``metal1_pin_Offgrid`` in the kit's SRAM cell), LVS failed
at ``kfp_lane``, and the run was stopped in DRC. (9) the flow's setup after
the clock tree; the global route stopped on one gcell edge one track over
its adjusted capacity, so no figure at global route was taken
(``outlines_13.rst``). (10) the flow's setup at placement, before the
global route stopped five tracks over with the first spare groups. (11) the
flow's figures after the tree, before the global route stopped three tracks
over at the reciprocal table's north edge (``tapeout_14.rst``). (12)
filler width and space markers of the kit's full deck (M2Fil.a1 to M5Fil.b)
on the lane's first filled GDS (``fill_14.rst``). (13) the flow's own timing of the release 1.4 final
database with metal fill held at the supply, on the layout tool's nominal
extraction (``fill_timing_14.rst``).

The flow times its routed database on the layout tool's nominal extraction,
while sign-off extracts afresh and scales the capacitance by 1.12 at the slow
and 0.88 at the fast corner. The following table gives both on the layouts
of flow ``73ddd28``, in ns. The lane's flow figure is the scan_en to
scan_out path, which the flow leaves free and sign-off's functional mode
holds at 0, so its difference is taken on sign-off's worst endpoint. The
flow's routed repair carries 0.06 ns of setup and 0.03 ns of hold margin to
cover these differences.

========  ===========  =============  ==============  ==================  ===========  =============  =============
Level     Flow setup   Flow setup on  Sign-off setup  Setup difference    Flow hold    Sign-off hold  Hold
                       that endpoint                                                                  difference
========  ===========  =============  ==============  ==================  ===========  =============  =============
kfp_lane  +0.660       +1.019         +0.969          0.050               +0.086       +0.082         0.004
kfp_top   +0.410       +0.414         +0.357          0.057               +0.118       +0.107         0.011
========  ===========  =============  ==============  ==================  ===========  =============  =============

The records:

* ``first_synthesis.rst``: cell counts at the first synthesis and the choice
  of three sub-rays per pair.
* ``setup_area.rst``: the setup's multipliers shared over two-cycle steps.
* ``throughput.rst``: the workload throughput from 12.5 to 15.4 M segments/s.
* ``placement.rst``: both levels placed on the refined floorplan.
* ``routing.rst``: both levels routed to GDS, and the first whole sign-off runs.
* ``signoff_kfp_lane.txt``: the lane's whole sign-off run, SIGNOFF PASS, and
  ``signoff.csv`` with the recorded figures of both levels.
* ``closure.rst``: the top's DRC findings, the gated scan outputs, the
  series of top global routes, and both levels signed off.
* ``signoff_kfp_top.txt``: the top's whole sign-off run, SIGNOFF PASS.
* ``paths_kfp_lane.txt``, ``paths_kfp_top.txt``: the five worst setup and
  hold paths of each mode from the whole runs (``make paths``).
* ``release.rst``: whole runs with the frozen outline, release runs, the
  clean build of release 1.0 and the next steps on the worst paths, with
  ``release_kfp_lane.txt``, ``release_kfp_top.txt`` and ``release_build.txt``.
* ``closure_125.rst``: both levels closed at 8.0 ns, from the 1.0 paths
  through the top routed with the new grid to the passing build at
  ``b536456``.
* ``release_11.rst``: the clean build of release 1.1 and its release runs.
* ``power_grid.rst``: the top fed at the strap ends on the die edges, and
  its grid redesigned for the drop at full load.
* ``equivalence.rst``: the top's routed netlist proved against its RTL,
  including the reciprocal table's address pins that sign-off's RTL check
  leaves to random cycles.
* ``antenna.rst``: a layer-by-layer form of the kit's antenna deck on both
  levels' GDS, and its planted case.
* ``eco_12.rst``: the ECO of release 1.2 on the routed top of release 1.1,
  its cones, cells, leaves, chain and rerouted nets, and its figures against
  1.1, with ``signoff_kfp_top_eco.txt``, the whole run of ``kfp_top_eco``,
  and ``paths_kfp_top_eco.txt``, its worst paths.
* ``release_12.rst``: the clean build of release 1.2 and its release runs.
* ``release_121.rst``: the tests, assertions and checks of release 1.2.1
  and its clean build.
* ``outlines_13.rst``: the outlines of release 1.3 at 70% utilization, the
  failed global routes and their fixes, the reset tree's first runs and the
  routed figures against release 1.2.1.
* ``signoff_kfp_lane.txt``, ``signoff_kfp_top.txt``, ``paths_kfp_lane.txt``
  and ``paths_kfp_top.txt`` now hold the whole runs of release 1.3 and
  their worst paths; those of earlier releases stay in their commits.
* ``release_13.rst``: the clean build of release 1.3 and its figures
  against release 1.2.1.
* ``fill_timing_14.rst``: the timing effect of the hand-off GDS's metal fill
  on both levels, estimated with fill held at the supply, against the slack
  that each level keeps.
* ``tapeout_14.rst``: the spare groups and the control-net cures of release
  1.4, the global routes that stopped and their fixes, and the flow's
  figures against release 1.3.
* ``fill_14.rst``: the fill of both levels, the density of the filled top
  and the DRC runs on the filled GDS.
* ``release_14.rst``: the clean build of release 1.4 and its figures
  against release 1.3.
* ``release_141.rst``: the three faults at the ports of release 1.4, their
  bench runs on both RTLs, the layout runs of release 1.4.1 and its clean
  build against release 1.4.
* ``signoff_kfp_lane.txt``, ``signoff_kfp_top.txt``, ``paths_kfp_lane.txt``
  and ``paths_kfp_top.txt`` now hold the whole runs of release 1.4.1 and
  their worst paths.
* ``case_far.rst``: the case of sub-rays whose extents sum to 2^17 or
  more, the setup fault that it shows, and the clean build of ``3a373c2``
  on a new machine.
