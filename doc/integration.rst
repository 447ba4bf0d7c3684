==============================
kakapo-fp integration notes
==============================

kakapo-fp is delivered as one hard macro, ``kfp_top``, of 2839.68 by
2026.08 um, which contains four placed copies of the lane partition
``kfp_lane``, three SRAM macros of its own and eight in the lanes. It runs
``clk`` at 125 MHz (8.0 ns) at the slow corner (1.08 V, 125 C) and
``hclk`` at 50 MHz. These notes are the block's datasheet for chip
integration at release 1.2, an ECO on the routed top of release 1.1 that
adds ``ERROR.SAMPLE_INSIDE`` (section 10). Release 1.1 closed the design and
outline of release 1.0 (117.6 MHz) at the faster clock. Ports, registers, streams and resets
are defined in the interface reference, and the floorplan in the floorplan
document. Figures of release 1.1 come from the whole sign-off runs of both
levels on the layouts of commit ``3e2bd69``, in which every check passed,
and from the project's own checks on the same build.

1 Hand-off views
================

``make views`` builds every view from a clean checkout. The following table
lists the top's views, with their corners and modes.

=====================  ===========================================  =====================  ===========
View                   File                                         Corners                Modes
=====================  ===========================================  =====================  ===========
GDS                    build/kfp_top/views/kfp_top.gds              -                      -
LEF abstract           build/kfp_top/views/kfp_top.lef              -                      -
Liberty timing model   build/kfp_top/views/kfp_top_CORNER.lib       slow, typ, fast        func
Netlist                build/kfp_top/views/kfp_top.v                -                      -
Parasitics             build/kfp_top/views/kfp_top.spef             nominal extraction     -
Constraints            build/kfp_top/views/kfp_top.MODE.sdc         all                    func, shift
=====================  ===========================================  =====================  ===========

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
Liberty view is written in a session of its own with one corner loaded, from
the functional constraints without driving cells, because with several
corners loaded every view would take the slow corner's clock-to-output and
hide hold misses in the chip. The clock-to-output of ``cnt_valid`` at the
smallest load reads 3.55, 2.23 and 1.46 ns in the top's slow, typical and
fast views (lane 2.13, 1.36 and 0.91 ns), in the build of ``baaa727``.
The parasitics come from
the kit's nominal rules, which sign-off scales by 1.12 and 0.88 for its
maximum and minimum corners. The GDS holds the four lanes, the SRAMs and the
standard cells merged, and the netlist holds ``kfp_lane`` as a module of its
own. The lane's views are built the same way under build/kfp_lane/views and
are read by the top's flow and sign-off.

The constraints of each mode are plain SDC, which a timer reads with the
netlist, the parasitics and the kit's Liberty alone. Each file holds the
clocks and their uncertainty, the 5% derates, the mode's case analysis, the
drivers and loads, the port budgets as numbers and every exception with its
reason, and it ends by propagating the clocks. The port budgets count from
the clock's arrival at one named register clock pin, the one nearest the
mean arrival of the routed tree at all three corners (within 0.5 ps of that
mean at each). ``scripts/view_sdc.tcl`` writes the files from the
constraints and the routed netlist and parasitics. ``make check-view-sdc``
times each level, mode and corner in an OpenSTA session of its own that
reads only that level's views. It fails on an object that is not found, on
an input or endpoint that no constraint bounds, and on a worst slack more
than 2% of the shortest clock period (0.16 ns in ``func`` at 8.0 ns, 0.8 ns
in ``shift``) away from sign-off's. The asynchronous reset inputs carry no
input delay, only a ``set_max_delay`` bound. The following table gives the
worst slacks in ns of the check against the whole sign-off runs of the
clean build of release 1.1 (commit ``131ea11``, ``make signoff``).

========  =====  ======  =========  ==============  ========  =============
Level     Mode   Corner  Setup WNS  Sign-off setup  Hold WNS  Sign-off hold
========  =====  ======  =========  ==============  ========  =============
kfp_lane  func   slow        0.677           0.673     0.189          0.206
kfp_lane  func   fast        1.736           1.748     0.071          0.048
kfp_lane  shift  slow       20.502          20.383     0.189          0.206
kfp_lane  shift  fast       22.399          22.398     0.081          0.067
kfp_top   func   slow        0.408           0.311     0.348          0.388
kfp_top   func   fast        2.437           2.445     0.128          0.100
kfp_top   shift  slow        2.593           2.483     0.348          0.388
kfp_top   shift  fast        5.810           5.852     0.128          0.100
========  =====  ======  =========  ==============  ========  =============

The differences come from the nominal parasitics of the views. The largest,
0.119 ns, lies in the lane's scan shift at the slow corner, and the largest
in ``func``, 0.097 ns, in the top's setup at the slow corner.

``make check-views-top`` reads the top's Liberty and LEF views back in fresh
OpenSTA and OpenROAD sessions. At each corner and in each mode it times a
wrapper that holds ``kfp_top`` as a cell of its Liberty view under the view
SDC, with each reference pin replaced by its routed clock arrival, and holds
every port's worst setup and hold slack and each clock pin's minimum period
to within 0.16 ns (2% of 8.0 ns) of the routed netlist and SPEF. The view's
setup and hold values carry no derate, so a port moves by about 5% of the
clock insertion delay (up to 1.75 ns at the slow corner), while an arc that
is 1 ns wrong stands far outside the limit. It also places the
abstract in a wrapper chip and checks its size, pins, directions, edges,
supplies and obstructions against the routed DEF and the netlist. A timing
view cannot hold a bound that ignores clock latency, so the reset inputs and
``scan_in[4]`` are listed and not compared, and in ``shift`` the view, which
is written in ``func``, reads ``rst_n`` several nanoseconds better than the
routed netlist (table below).

In the clean build of release 1.1 (commit ``131ea11``) the check passed in
67 s. The abstract's size, its 273 signal pins, its 106 supply shapes of
each net at the strap ends and the seven layers that the block draws on
were those of the routed DEF. The following table gives the check's
figures by corner, which are the same in both modes.

======  ============================  ===============  ==================
Corner  Largest port difference       Minimum period   ``rst_n`` in shift
======  ============================  ===============  ==================
slow    +0.097 ns (hold, img_data)    within 1 ps      +6.358 ns
typ     +0.072 ns (hold, img_data)    within 1 ps      +3.992 ns
fast    +0.054 ns (hold, img_data)    within 1 ps      +2.601 ns
======  ============================  ===============  ==================

2 Pins
======

All signal pins of ``kfp_top`` lie on the north, east and south edges, next
to the spine and the image channel. ``make pin-map`` writes this section from
the top's abstract.

.. begin top pin map
.. Generated by scripts/pin_map.py from build/kfp_top/views/kfp_top.lef. Do not edit.

``kfp_top`` is 2568.48 um wide and 1837.08 um high. Its abstract has 273 signal pins
and 2 supply pins. Positions are measured from the south-west corner of the
macro, along the edge that each pin is placed on. The following table gives the edge,
layer and extent of every port, with a bus in one row for each layer that it uses.

===============  =========  =====  ======  =========  =======
Port             Direction  Edge   Layer   From (um)  To (um)
===============  =========  =====  ======  =========  =======
lor_data[63:0]   input      north  Metal2  1231.10    1261.54
lor_ready        output     north  Metal2  1261.82    1262.02
lor_valid        input      north  Metal2  1262.30    1262.50
haddr[15:0]      input      north  Metal4  1275.26    1282.66
hclk             input      north  Metal4  1282.94    1283.14
hrdata[31:0]     output     north  Metal4  1283.42    1298.50
clk              input      north  Metal2  1284.38    1284.58
hready           input      north  Metal4  1298.78    1298.98
hreadyout        output     north  Metal4  1299.26    1299.46
hresetn          input      north  Metal4  1299.74    1299.94
hresp            output     north  Metal4  1300.22    1300.42
hsel             input      north  Metal4  1300.70    1300.90
hsize[2:0]       input      north  Metal4  1301.18    1302.34
htrans[1:0]      input      north  Metal4  1302.62    1303.30
hwdata[31:0]     input      north  Metal4  1303.58    1318.66
hwrite           input      north  Metal4  1318.94    1319.14
rst_n            input      north  Metal2  1322.30    1322.50
scan_en          input      north  Metal2  1322.78    1322.98
scan_in[4:0]     input      north  Metal2  1323.26    1325.38
scan_out[4:0]    output     north  Metal2  1325.66    1327.78
test_mode        input      north  Metal2  1328.06    1328.26
img_data[63:33]  input      east   Metal3  915.50     928.30
img_data[32:0]   input      east   Metal5  915.92     929.56
img_first        input      east   Metal3  928.52     928.72
img_ready        output     east   Metal3  928.94     929.14
img_valid        input      east   Metal3  929.36     929.56
cnt_data[31:0]   output     south  Metal2  1403.42    1418.50
cnt_ready        input      south  Metal2  1418.78    1418.98
cnt_valid        output     south  Metal2  1419.26    1419.46
===============  =========  =====  ======  =========  =======

The following table gives the supply pin shapes of the abstract by layer and by the edge
that they lie on (a dash for shapes that reach no edge), with their width and centres
across the shape and their extent along it.

======  =========  ====  ======  ===========  ==========  ==================  ==========  ==================
Supply  Layer      Edge  Shapes  Orientation  Width (um)  Centres (um)        Pitch (um)  Extent (um)
======  =========  ====  ======  ===========  ==========  ==================  ==========  ==================
VDD     TopMetal2  east  48      horizontal   4.00        y 27.16 to 1803.76  37.80       2558.88 to 2568.48
VDD     TopMetal2  west  48      horizontal   4.00        y 27.16 to 1803.76  37.80       0.00 to 9.60
VSS     TopMetal2  east  48      horizontal   4.00        y 21.16 to 1797.76  37.80       2558.88 to 2568.48
VSS     TopMetal2  west  48      horizontal   4.00        y 21.16 to 1797.76  37.80       0.00 to 9.60
======  =========  ====  ======  ===========  ==========  ==================  ==========  ==================

.. end top pin map

3 Supplies, layers and routing over the block
=============================================

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Its
top straps run horizontally on TopMetal2, 4.0 um wide at a pitch of
37.8 um for each net, ``VDD`` and ``VSS`` 2.0 um apart, which run the full
width of the die. The chip routes nothing over the block, so it feeds them
at their ends on the west and east die edges, and those ends are the
block's only supply pins. Each pin is 4.0 um high and 9.6 um long, from the
die edge to the core. The following table gives the feed points that the
chip must provide, with positions measured from the south-west corner of
the block.

======  =========  =====  =====  ==========  ======================  =========  ====================
Net     Layer      Edge   Count  Width (um)  Centres, y (um)         Pitch      Pin extent, x (um)
======  =========  =====  =====  ==========  ======================  =========  ====================
VDD     TopMetal2  west   53     4.00        27.16 to 1992.76        37.80 um   0.00 to 9.60
VDD     TopMetal2  east   53     4.00        27.16 to 1992.76        37.80 um   2830.08 to 2839.68
VSS     TopMetal2  west   53     4.00        21.16 to 1986.76        37.80 um   0.00 to 9.60
VSS     TopMetal2  east   53     4.00        21.16 to 1986.76        37.80 um   2830.08 to 2839.68
======  =========  =====  =====  ==========  ======================  =========  ====================

Every strap must be fed at both ends. At full load, at sign-off's 224.27 mW
(section 4), the block draws about 187 mA from each net, half through each
edge, which is about 1.8 mA a pin. The abstract's TopMetal2 obstruction
covers the whole block, pins included, so the chip's straps end on the die
edge against each pin. Under the straps, TopMetal1 straps of 2.2 um at 37.8
um run upright in the spine, and each lane's TopMetal1 pins and the top
SRAMs' Metal4 pins are joined from them. The block routes signals on Metal2
to TopMetal2, and the abstract obstructs every layer from Metal1 to
TopMetal2 over the whole block. Signals reach the pins from outside the
block on the layers in the pin table.

4 Power and static IR drop
==========================

The specification limits static IR drop to 2.5% per rail and shares it as
1.5% inside each lane and 1.0% in the top. The following table gives the
worst drop of each net at each level from the whole sign-off runs of both
levels on the layouts of commit ``3e2bd69``. Sign-off takes power over the
workload window (133,036 to 164,348 ns of the workload run at 8.0 ns) at
the typical corner. The top is fed only at its 106 strap ends of each net,
53 on the west and 53 on the east die edge, and counts each lane at the
power of the lane's own run. The lane is fed over its 15 TopMetal1 pin
shapes of each net, which the top's TopMetal2 straps cross every 37.8 um.

========  ====  =========  ==========  =====  ============================
Level     Net   Power      Worst drop  Share  Fed at
========  ====  =========  ==========  =====  ============================
kfp_lane  VDD   44.49 mW   0.080%      1.5%   15 TopMetal1 pin shapes
kfp_lane  VSS   44.49 mW   0.071%      1.5%   15 TopMetal1 pin shapes
kfp_top   VDD   224.27 mW  0.318%      1.0%   106 TopMetal2 strap ends
kfp_top   VSS   224.27 mW  0.314%      1.0%   106 TopMetal2 strap ends
========  ====  =========  ==========  =====  ============================

The sum is 0.398% on ``VDD`` and 0.385% on ``VSS``, against 2.5%. The top's
worst drops include the drop along the straps from the die edges. These
figures replace those of the grid runs at commit ``38d4abc`` (power and IR
groups alone, before the top was closed at 8.0 ns), which read 0.311% and
0.307% for the top at 201.6 mW and 0.061% and 0.066% for the lane at
38.8 mW.

The floorplan document, section 2.4, estimates the drop along the straps
alone at about 0.38% at 224.27 mW, with each lane's current spread evenly
along the straps over it. Sign-off takes more of the lanes' current off the
straps near the edges. In its current map at ``38d4abc`` the ``VDD`` straps
carried 29.7 mA at the middle of the western lanes, where the estimate for
that run's 201.6 mW had 51.6 mA, so the estimate is the safer figure. The
specification gives the whole 2.5% to the two levels, so it sets no share
for the chip's grid. The chip's grid must therefore hold every feed point
at the nominal supply.

The following table gives the block's power figures at the typical corner
on the build of commit ``3e2bd69``. Full load is taken over the workload
window above.

=================  ==========  ==================================================================
Figure             Power       Run, window and parts
=================  ==========  ==================================================================
Full load          195.35 mW   ``make check-power``, workload window, flat netlist of the top and
                               four lanes with routed parasitics in one session: 157.87 mW of
                               standard cells and 37.48 mW of SRAMs
Idle               2.15 mW     ``make check-power``, 10 us with an empty LOR stream and both clocks
                               running, flat as above, standard cells only: 1.4% of the 157.87 mW
                               of full load, against the specification's 15%
Sign-off           224.27 mW   Whole sign-off run of the top, workload window: four lanes at the
                               44.49 mW of the lane's own run and the three top SRAMs, together
                               182.36 mW, and the top's own standard cells, 41.91 mW
=================  ==========  ==================================================================

The flat figure is the block's full-load power, 6.4% above the 183.6 mW of
release 1.0 at 117.6 MHz over its own workload window. Sign-off's figure is
higher because each lane counts at its own run's power, measured on the
lane's own netlist and parasitics, where the flat check prices all five
netlists in one session. Sign-off's figure is the one behind the IR drop
above and the feed current of section 3. ``make check-power`` holds the
idle ratio to 15%. Power at the slow or fast corner was not measured.

5 Clocks and resets
===================

``clk`` (125 MHz, 8.0 ns) and ``hclk`` (50 MHz, 20 ns) are asynchronous.
The clock pins ``clk`` and ``hclk`` are on the north edge. The routed tree's
insertion delay is in the Liberty views. ``rst_n`` and ``hresetn`` are
active low, asserted asynchronously and released inside the block through
two-register synchronisers. Each must be held low for at least 80 ns (four
``hclk`` periods) with both clocks running, alone or together, and nothing
needs to be ordered between them. The interface reference, section 5, gives
what each reset clears and when the first transfer is taken after it.

6 Port timing
=============

The port budgets are those of the specification, counted from the mean clock
arrival at the block's registers: the LOR inputs and ``lor_ready`` 3.4 ns of
8.0, the image load 4.3 ns (the memory controller sits across the die), the
counts 3.8 ns, and AHB-Lite 8 ns of 20 on ``hclk``. They stay in nanoseconds
from release 1.0, so the block keeps 0.5 ns less of each stream's cycle than
at 8.5 ns. The timing constraints, section 2, list them with the test ports.
Every input drives a register or a clock-gate enable close to its pin, and
every output comes from a register. The only inputs without a synchronous
capture are ``rst_n``, ``hresetn``, ``test_mode`` and ``scan_en``.

7 Test
======

Scan shift runs at 25 MHz (40 ns) on ``clk`` and ``hclk`` from one source,
with ``test_mode`` and ``scan_en`` held at 1. Reset synchronisers pass the
raw reset pins while ``test_mode`` is 1, so a shift never clears a chain,
and every clock gate is opened by ``scan_en``. Each chain reaches its
``scan_out`` port through an AND gate with ``scan_en``, so the scan outputs
are 0 whenever ``scan_en`` is low. The following table gives the chains of
the routed netlist of commit ``3e2bd69`` as ``make check-scan`` traced and
shifted them.

=====  =======  ======  ====================================================
Chain  Clock    Flops   Path
=====  =======  ======  ====================================================
0      clk      4,160   ``scan_in[0]``, lane 0 to 3 chain 0, top registers
1      clk      4,160   ``scan_in[1]``, lane 0 to 3 chain 1, top registers
2      clk      4,160   ``scan_in[2]``, lane 0 to 3 chain 2, top registers
3      clk      4,154   ``scan_in[3]``, lane 0 to 3 chain 3, top registers
4      hclk     92      ``scan_in[4]``, AHB-side registers
=====  =======  ======  ====================================================

Release 1.2 adds two flops to chain 3, which then holds 4,156 (section 10).

Each lane chain holds 833 flops (832 in chain 3). Each chain stays within
one clock, and sign-off's shift mode meets hold on every shift path, so no
lockup latch is used.

8 Host software
===============

The host follows the order in the interface reference, section 6: load both
tables with ``CTRL.TABLES_VALID`` at 0, set it, load sectors, then send bins.
After ``rst_n`` the tables and sectors are reloaded. A count stream stall
back-pressures the LOR stream but never loses a count. From release 1.2 on,
``ERROR.SAMPLE_INSIDE`` (bit 3) reports a pair that broke host rule 7, whose
count is not exact.

9 What was not checked
======================

The top's own Liberty views and abstract, which release 1.0 did not read
back, are read back by ``make check-views-top`` (section 1), and its
netlist, parasitics and SDC by ``make check-view-sdc``. The lane's views are
read by the top's flow and sign-off. The following were not run, and stand
open for the chip:

* Capture at speed. Sign-off times the functional mode at 8.0 ns and the
  scan shift mode at 40 ns. Capture cycles with ``test_mode`` at 1 were not
  timed, and no ATPG or fault coverage was run.
* The parasitics view is nominal only, and no SPEF was written for the
  slow and fast corners.
* Metal and active fill were not inserted, and sign-off's DRC did not check
  density.
* The drop in the chip's own grid up to the block's feed points is in
  neither level's analysis (section 4).
* Sign-off's antenna check passes at both levels. A stricter form of the
  kit's deck, which judges each layer before the layers above join a
  diode, gives no marker on the lane's GDS or on the top's with the lanes
  in full. It was run once, on the build of release 1.1.

10 Release 1.2
==============

Release 1.2 is release 1.1 with one register bit added by an ECO on the
routed top. ``ERROR`` bit 3, ``SAMPLE_INSIDE``, is set when ``subray_gen``
passes on a sub-ray with a sample point inside the bin's sector, and is
cleared like the other ``ERROR`` bits (interface reference, section 4).
Counts, throughput, latency, ports, lanes, memories, clocks, modes and every
other register bit are those of release 1.1. The lane is release 1.1's.

``make eco`` builds the ECO top's views under build/kfp_top_eco/views, with
the same file names, corners and modes as the views of section 1. The
following table lists what changed for the chip, from the whole sign-off
run of ``kfp_top_eco`` and the project's own checks on the ECO top.

==============================  ==========================  ==========================
Item                            Release 1.1                 Release 1.2
==============================  ==========================  ==========================
Outline, pins, pin order        2839.68 x 2026.08 um        unchanged ([frozen] passes)
Supplies and feed points        106 pins a net              unchanged
Placed cells                    39,228                      39,257 (29 added, none moved)
Setup, sign-off (slow)          +0.311 ns                   +0.311 ns
Hold, sign-off (fast)           +0.100 ns                   +0.100 ns
Flat timing, setup and hold     +0.384 and +0.092 ns        +0.384 and +0.092 ns
Clock skew, clk                 0.071 ns                    0.071 ns
Power, workload window          224.27 mW                   224.29 mW
IR drop, top, VDD and VSS       0.318% and 0.314%           0.318% and 0.314%
Idle power, standard cells      1.4% of full load           1.4% of full load
Scan chain 3                    4,154 flops                 4,156 flops
Views read back, largest        0.097 ns                    0.097 ns
port difference
==============================  ==========================  ==========================

The two new flops are scan flops in chain 3. Every other chain, the scan
ports and the shift timing are unchanged. A chip that read the release 1.1
views sees the same port timing within the read-back tolerance, and only
software that reads ``ERROR`` sees the new bit. What section 9 lists as not
checked holds for release 1.2 too. The stricter antenna deck was not run on
the ECO top's GDS.

