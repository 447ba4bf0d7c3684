==============================
kakapo-fp integration notes
==============================

kakapo-fp is delivered as one hard macro, ``kfp_top``, which contains four
placed copies of the lane partition ``kfp_lane``. These notes give what the
chip integrator needs around it. Ports, registers and streams are defined in
the interface reference, and the block's floorplan in the floorplan
document.

1 Hand-off views
================

The following table lists the views and the make target that builds each
from a clean checkout.

======================  ===========================================  ===============
View                    File                                         Target
======================  ===========================================  ===============
GDS                     build/kfp_top/views/kfp_top.gds              ``make views``
LEF abstract            build/kfp_top/views/kfp_top.lef              ``make views``
Liberty, per corner     build/kfp_top/views/kfp_top_CORNER.lib       ``make views``
Netlist                 build/kfp_top/views/kfp_top.v                ``make views``
Parasitics              build/kfp_top/views/kfp_top.spef             ``make views``
Constraints, per mode   build/kfp_top/views/kfp_top.MODE.sdc         ``make views``
======================  ===========================================  ===============

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the
modes ``func`` and ``shift``. Each Liberty view is written in a session of
its own, with one corner loaded. The parasitics are extracted with the
kit's nominal rules, which sign-off scales by 1.12 and 0.88 for its maximum
and minimum corners. The lane's views are built the same way under
build/kfp_lane/views.

2 Clocks and resets
===================

``clk`` (117.6 MHz) and ``hclk`` (50 MHz) are asynchronous. Both must run
while their reset is asserted for at least 80 ns, so that each domain sees
the other's reset. The block synchronises both resets internally, and
nothing needs to be ordered between them. In scan shift both clocks run at
25 MHz from one source, and ``test_mode`` and ``scan_en`` are held at 1.

3 Port timing
=============

The port budgets are those of the specification's limits, counted from the
mean clock arrival at the block's registers: LOR inputs and ``lor_ready``
3.4 ns of 8.5, image load 4.3 ns (the memory controller sits across the
die), counts 3.8 ns, and AHB-Lite 8 ns of 20 on ``hclk``. Every input drives
a register or a clock-gate enable close to its pin, and every output comes
from a register. The only inputs without a synchronous capture are
``rst_n``, ``hresetn``, ``test_mode`` and ``scan_en``.

4 Power
=======

The block's supplies are on TopMetal2 straps. The static IR drop limit of
2.5% per rail is shared as 1.5% inside each lane and 1.0% in the top, so the
chip's own grid must deliver the block's supply pins within the chip's own
share. With an empty LOR stream and clocks running, every lane and the top's
LOR pipeline are clock-gated. The part of the clock tree between the block's
clock pin and the gates keeps running, and the idle power must stay at most
15% of full load.

5 Host software
===============

The host follows the order in the interface reference, section 6: load both
tables with ``CTRL.TABLES_VALID`` at 0, set it, load sectors, then send bins.
After ``rst_n`` the tables and sectors are reloaded. A count stream stall
back-pressures the LOR stream but never loses a count.

6 Scan
======

The block has five scan chains. Chains 0 to 3 are on ``clk`` and pass from
``scan_in`` through lanes 0 to 3 in order and then through the top's own
registers.
Chain 4 is on ``hclk``. Reset synchronisers pass the raw reset pins in test
mode, so a shift never clears a chain. Clock gates are opened by ``scan_en``.
Each chain reaches its ``scan_out`` port through an AND gate with
``scan_en``, so the scan outputs are 0 whenever ``scan_en`` is low.
