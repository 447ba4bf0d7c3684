============================
kakapo-fp timing constraints
============================

kakapo-fp is constrained at two levels, ``kfp_lane`` and ``kfp_top``, in two
modes, functional (``func``) and scan shift (``shift``). Each level and mode
has one SDC in ``constraints/``, which both the flow and sign-off read. The
lane is closed on its own with the port budgets derived in section 3, and the
top then times the lanes through their Liberty views.

1 Clocks and modes
==================

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns. Cell and net delays are derated by 5%, early and late. The following
table lists the clocks in each mode.

=====  ======  ===========  ============  ========================================
Clock  Level   func period  shift period  Notes
=====  ======  ===========  ============  ========================================
clk    both    8.5 ns       40 ns         core clock, gated once in each lane
hclk   top     20 ns        40 ns         AHB-Lite clock, asynchronous to clk in func
=====  ======  ===========  ============  ========================================

The modes are set by case analysis on the two test pins, as the following
table shows.

=====  =========  =======  =======================================================
Mode   test_mode  scan_en  Effect
=====  =========  =======  =======================================================
func   0          0        reset synchronisers in use, clock gates follow their enables
shift  1          1        raw reset pins reach the registers, every register shifts
=====  =========  =======  =======================================================

In shift mode the tester drives ``clk`` and ``hclk`` from one 25 MHz source,
and every chain stays in one domain, so the two clocks are timed together
with no exception between them.

2 Top port budgets
==================

The top's budgets are the customer's. Each is the external delay on the
port, counted from the mean clock arrival at the registers (``at_mean_arrival``
of ``/opt/signoff/sdc.tcl``), and applies to inputs and outputs alike. Every
input is driven by ``sg13g2_buf_4`` and every output carries 10 fF. The
following table lists them.

=============  ===================================================  =====  ===========
Interface      Ports                                                Clock  func budget
=============  ===================================================  =====  ===========
LOR            lor_valid, lor_data, lor_ready                       clk    3.4 ns
image load     img_valid, img_first, img_data, img_ready            clk    4.3 ns
counts         cnt_ready, cnt_valid, cnt_data                       clk    3.8 ns
AHB-Lite       hsel, haddr, htrans, hwrite, hsize, hwdata, hready,  hclk   8.0 ns
               hrdata, hreadyout, hresp
test           test_mode, scan_en, scan_in, scan_out                clk    3.4 ns
=============  ===================================================  =====  ===========

The test ports have 40% of the period in both modes, and in shift mode every
other port but the clocks has it too (16 ns). A chain that ends on an
``hclk`` register reaches its ``scan_out`` through the bound between the
clocks (section 4). The minimum delay of every port is 0 ns.

3 Lane port budgets
===================

3.1 Floorplan of the boundary
-----------------------------

Each lane faces the top's 350 um spine with its ports packed into the 150 um
of that edge next to the channel between the lanes. The registers of
``dispatch`` and ``image_router`` sit in the spine at the centre line, so a
lane port lies at most about 175 um across and 150 um along the spine from
them. ``collect`` sits in the south half of the spine, and the count path is
the longest at about 1,100 um. Inside the lane, the port registers and the
clock gate stay in the east strip within about 150 um of the ports.

Every path across the boundary runs from a register of the top through the
spine wire to a port register of the lane, or back, in one 8.5 ns cycle. The
cycle leaves 8.25 ns after the setup uncertainty, and is split at the lane
port.

3.2 Path estimates
------------------

The figures below come from the slow Liberty (slow_1p08V_125C) with the
platform's signal wire RC of 2.07 ohm and 0.173 fF per um. They are estimates
made before placement, from a register, two ``sg13g2_buf_4`` and a scan
register at 36 fF loads.

================================  ========
Element at the slow corner        Delay
================================  ========
register clock to output          0.43 ns
sg13g2_buf_4 with its wire        0.19 to 0.26 ns
scan register setup               0.34 ns
sg13g2_slgcp_1 enable setup       0.21 ns
sg13g2_or4_1                      0.28 ns
================================  ========

With a repeater about every 300 um, the top's part of a dispatch or image
path (clock to output, about 325 um of spine wire and the fan-out to the
lanes of a bus) is about 1.2 ns, and of the count path about 1.6 ns. The
lane's part of an input (port buffer, up to 150 um of wire and the scan
register's setup) is about 0.65 ns, and of an output (clock to output, port
buffer and wire) about 0.7 ns.

3.3 Budgets
-----------

Lane inputs are taken to arrive late, after the top's register and wire, and
lane outputs must leave early, because the top's side carries the longer
wire, the fan-out to four lanes, the lane-choice logic of ``dispatch`` and
the skew between its own clock tree and the lanes'. The split is therefore
60% of the period to the top (5.1 ns) and the rest to the lane (3.4 ns, or
3.15 ns after the uncertainty). This leaves the lane about 2.5 ns of margin
on each port path and the top about 3.5 ns or more.

``ray_valid`` and ``img_valid`` also form the enable of the lane clock gate,
which is the one lane input that is not registered first. The gate sits next
to the clock port, upstream of the lane's whole tree, so its clock arrives
earlier than the registers' mean by the tree's insertion delay, estimated at
1.0 ns for about 5,000 registers at a fan-out of 8. The two valids get
4.25 ns (50%), which leaves 8.25 - 4.25 - 1.0 - 0.21 = 2.8 ns for about
0.35 ns of OR gate and wire in front of the gate. The top's part of these two,
one register and one lane per signal, is about 0.8 ns.

``rst_n`` comes from the top's reset synchroniser and is timed as a
synchronous input, with recovery and removal checks at every lane register.
Both sides of the boundary need a buffer tree for it, the top's to its own
registers and four lanes, and the lane's to about 5,000 registers. In the
flow's first placed lane the lane's tree took 2.49 ns at the slow corner with
ideal clocks, which left 0.43 ns of recovery slack against a 5.1 ns budget.
The reset is therefore split at half the period (4.25 ns), which gives that
tree about 1.3 ns more.

The following table gives the lane's budgets. Each is the external delay,
counted from the mean clock arrival at the lane's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - func max
     - func min
     - shift
   * - ray_valid, img_valid
     - in
     - 4.25 ns
     - 0 ns
     - 16 ns (40%)
   * - rst_n
     - in
     - 4.25 ns
     - 0 ns
     - 16 ns (40%)
   * - ray_data, img_first, img_data, cnt_ready
     - in
     - 5.1 ns
     - 0 ns
     - 16 ns (40%)
   * - ray_ready, img_ready, cnt_valid, cnt_data
     - out
     - 5.1 ns
     - 0 ns
     - 16 ns (40%)
   * - test_mode, scan_en, scan_in
     - in
     - 3.4 ns
     - 0 ns
     - 16 ns (40%)
   * - scan_out
     - out
     - 3.4 ns
     - 0 ns
     - 16 ns (40%)

The lane's sign-off configuration holds its SDC to these figures. The 1.0 ns
insertion delay is checked against the lane's clock tree once it is built,
and the enable budget is revised if it is larger.

4 Exceptions
============

Every exception has its reason written above it in the SDC. The following
table lists them.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - case analysis on test_mode and scan_en
     - both levels, both modes
     - fixes the mode (section 1)
   * - set_max_delay -ignore_clock_latency 8.5 from hclk to clk and from clk to hclk
     - top, func
     - the clocks are asynchronous. Each crossing is a synchroniser or a register
       qualified by one, and is bounded to one core period so that held address
       and data settle before the request is seen
   * - set_false_path -hold between hclk and clk
     - top, func
     - asynchronous clocks have no hold relation
   * - set_max_delay -ignore_clock_latency 8.5 from rst_n and hresetn
     - top, both modes
     - the resets are asserted asynchronously and released through the
       synchronisers in func, and reach the registers raw in shift
   * - set_false_path -hold from rst_n and hresetn
     - top, both modes
     - an asynchronous reset has no hold relation

No clock group and no blanket false path is used. The synchroniser, reset and
held-data crossings are listed in ``signoff/kfp_top.toml`` for the crossing
check. The lane has no exception besides its case analysis.

5 Use in the flow
=================

The SDCs run in OpenROAD, in the router and in synthesis, and need
``/opt/signoff`` readable for ``sdc.tcl`` (synthesis takes it with
``--sdc-dir``). The flow reads the func SDC of each level. The following
settings change what an SDC does.

=====================  =========================================================
Setting                Effect
=====================  =========================================================
SIGNOFF_MODE (env)     set by sign-off. Without it the test pins stay free, so the
                       flow also times and repairs the shift paths
KFP_VIEWS (env)        leaves out the driving cells. Timing views are written
                       with it, one corner a session
::clock_tree_built     set to 1 after the clock tree. The SDC is then read again
                       before timing repair, and the port budgets take the
                       register nearest the mean arrival as reference pin
=====================  =========================================================

6 Kit views
===========

``scripts/kit_setup.py`` copies the flow platform to ``build/kit/platform``
with only the three SRAM shapes in use (512x64, 512x32 and 256x16), and
writes the view lists, ``kit.mk``, ``kit.tcl`` and ``kit.json`` beside it.
The withdrawn 1024x64 shape and every other unused shape are left out. The
cells' fast corner is fast_1p32V_m40C, and the SRAMs' fast view of the same
supply is characterised at -55 C (fast_1p32V_m55C), so each corner lists its
macro views by their own names. ``scripts/check_withdrawn.py`` fails with the
file and line wherever a netlist, view list or floorplan names the withdrawn
shape, and ``make -C tests/cases/withdrawn`` shows it failing on planted
inputs.
