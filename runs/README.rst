==============
kakapo-fp runs
==============

Each run that decided something has a short record in this folder. The
following table lists the runs, with the stage that each reached and its
figures at the slow corner (slow_1p08V_125C, 5% derates, 0.25 ns setup
uncertainty). A dash means the run did not reach the stage that gives the
figure.

==========================  =========  ==========  ===============  ===========  ===========  ========  ==========  ============  ===================================
Run                         Commit     Level       Stage reached    WNS (ns)     TNS (ns)     Hold      Overflow    DRC markers   Area (standard cells, um2)
==========================  =========  ==========  ===============  ===========  ===========  ========  ==========  ============  ===================================
first_synthesis (NSUB 4)    741dcd5    kfp_lane    synthesis        -            -            -         -           -             497,847
first_synthesis (NSUB 4)    3cb2039    kfp_top     synthesis        -            -            -         -           -             923,644
setup_area                  b776952    kfp_top     synthesis        0.15 (est.)  -            -         -           -             344,825 (siddon_setup alone)
placement                   3316471    kfp_lane    global place     +0.698       0            -         -           -             339,256 after synthesis
placement                   3316471    kfp_top     global place     -0.241       -1.834       -         -           -             446,239 after synthesis
routing                     98c60a9    kfp_lane    sign-off         +1.122       0            +0.083    0           0             428,251 routed
routing                     98c60a9    kfp_top     DRC, stopped     +0.439       0            +0.097    0           8,334 (1)     545,443 routed
closure, builds 1 to 13     73ddd28    kfp_top     global route     -            -            -         0 to 277    -             -
closure                     73ddd28    kfp_lane    sign-off         +0.969 (2)   0            +0.082    0           0             429,100 routed
closure                     73ddd28    kfp_top     sign-off         +0.357 (2)   0            +0.107    0           0             540,025 routed
release, record runs        0f4d0cd    kfp_lane    sign-off         +0.969       0            +0.082    0           0             429,100 routed
release, record runs        0f4d0cd    kfp_top     sign-off         +0.357       0            +0.107    0           0             540,025 routed
release runs                d21a5ac    kfp_lane    release          +0.969       0            +0.082    0           0             429,100 routed
release runs                d21a5ac    kfp_top     release          +0.357       0            +0.107    0           0             540,025 routed
release 1.0, clean build    f8333d7    kfp_lane    release          +0.969       0            +0.082    0           0             429,100 routed
release 1.0, clean build    f8333d7    kfp_top     release          +0.357       0            +0.107    0           0             540,025 routed
==========================  =========  ==========  ===============  ===========  ===========  ========  ==========  ============  ===================================

(1) 142 NW.b1 and 8,192 metal1_pin_Offgrid markers when the whole run was
stopped in DRC, both traced in ``closure.rst``. (2) sign-off's figures from
the whole runs, in which both levels give SIGNOFF PASS; the flow's own are
+0.660 and +0.410 ns.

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
* ``power_grid.rst``: the top fed at the strap ends on the die edges, and
  its grid redesigned for the drop at full load.
* ``equivalence.rst``: the top's routed netlist proved against its RTL,
  including the reciprocal table's address pins that sign-off's RTL check
  leaves to random cycles.
