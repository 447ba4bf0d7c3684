==========================================
Release 1.2: ECO of ERROR.SAMPLE_INSIDE
==========================================

This record covers the ECO that adds ``ERROR`` bit 3, ``SAMPLE_INSIDE``, to
the routed top of release 1.1 (``131ea11``). The RTL, model and testbench
changes are the patches in ``eco/release_1_2``, applied by ``make
eco-source`` to a copy of the 1.1 sources. The layout change is
``eco/release_1_2/eco.tcl`` on ``build/kfp_top/final.odb`` of 1.1, which the
same make rebuilds bit for bit. Figures are from the build of commit
``3d93fc2`` and the whole sign-off run of ``kfp_top_eco`` on it, with
``--record``, unless a line says otherwise.

1 Cones and cells
=================

The patched RTL was synthesized with the released script, and the new
registers and their fan-in cones were taken from that netlist by
``scripts/eco_cones.py``. A gate of a cone whose function a released net
already has, over the registers and ports that both netlists share, is not
copied: the released net is used instead, once Z3 has proved the two equal
(69 proofs). The two sinks whose function changes keep their released cones,
and an OR gate ahead of each pin adds the new term. The following table
lists the cells.

===========================  =====  ==============================================================
Cone                         Cells  Contents
===========================  =====  ==============================================================
Event register               1      ``u_subray_gen.error_sample_inside``, on ``lor_clk``
Inside test of ``a``, ``b``  19     zero test of bits 17:9 of six coordinates, and the transfer
                                    (``ray_point_valid`` and ``ready``, from ``siddon_setup``)
ERROR bit 3                  1      ``u_ahb_regs.u_core_side.error_flags[3]``, on ``ahb_clk``
Set and clear of bit 3       3      event, or the bit kept unless a write of 1 to ERROR
                                    (the write decode was not proved equal to 1.1's, so copied)
Read-data bit 3              2      AND3 of bit 3 with two released select nets, OR2 ahead of
                                    ``response_data[3]``/D
AHB clock gate enable        1      OR2 of the event ahead of ``u_ahb_clock_gate``/GATE
Hold delay for scan shift    2      ``sg13g2_dlygate4sd3_1`` ahead of each new flop's D
Total                        29
===========================  =====  ==============================================================

The read-data term is the released D net of ``response_data[3]`` ORed with
bit 3 and the two released nets that select an ERROR read in the load of
the response register (``u_ahb_regs.u_core_side._037_`` and ``_038_``). The
solver proved the spliced pin equal to the patched synthesis's over every
value of the registers. No released cell lost a load or was removed.

2 Placement, clocks, reset, scan
================================

Every released cell was locked for the stage. Each new cell took the
nearest run of fill cells wide enough for it, at the mean of the released
pins on its nets (53 fill cells taken out, the gaps filled again after
routing). The legaliser then moved nothing. The new cells stand in two
groups in the spine, the inside test by ``subray_gen`` and the ERROR logic
by ``ahb_core_side``, 1.2 to 26 um from their targets
(``doc/layout_top_eco_cells.png`` at commit ``e9aca8d``).

The following table gives the leaves that the two flops joined. Each was
the nearest leaf of its own tree that already drove that pin of other flops
and had a slot free under the fanout limit of 8, so the tree gained no
cell.

=======================  =======  ==========================  ===========  ===================
Flop                     Pin      Leaf net                    Tree         From its driver
=======================  =======  ==========================  ===========  ===================
error_sample_inside      CLK      clknet_leaf_370__1403_      lor_clk      42.9 um
error_sample_inside      RESET_B  net3469                     core_rst_n   34.2 um
error_sample_inside      SCE      net3155                     scan_en      41.2 um
error_flags[3]           CLK      clknet_leaf_5__1405_        ahb_clk      46.3 um
error_flags[3]           RESET_B  net3490                     core_rst_n   22.8 um
error_flags[3]           SCE      net2638                     scan_en      41.9 um
=======================  =======  ==========================  ===========  ===================

Both flops went into chain 3, on ``clk``, after the nearest chain flop:
``error_flags[3]`` after ``u_lor_intake.pair_crystal2[50]`` and
``error_sample_inside`` after ``u_collect.counts_delivered[5]``. Chain 3
holds 4,156 flops, and ``make own-checks-eco`` shifted every chain.

3 Hold in scan shift
====================

The first routed ECO read ``shift hold WNS -0.450`` at the slow corner
(``-0.232`` at the fast one), on one path:

::

  Startpoint: u_ahb_regs.u_bus_side.data_hold[3]$_DFFE_PP_ (clocked by hclk)
  Endpoint: u_ahb_regs.u_core_side.error_flags[3]$_DFF_PP0_ (clocked by clk)
  Mode: shift   Corner: shift_fast
     0.330 v u_ahb_regs.u_bus_side.data_hold[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.361 ^ eco12_cell4/Y (sg13g2_nand2_1)
     0.456 ^ eco12_cell2/X (sg13g2_a21o_1)
    -0.232   slack (VIOLATED)

In shift mode ``clk`` and ``hclk`` are timed as one clock, and the copied
clear logic took ``data_hold[3]`` straight into a ``clk`` flop, where the
released bits 0 to 2 reach theirs through the released write decode and
its delay. The layout tool's routed repair fixed it with two hold buffers,
but also buffered released tie cells (``RSZ-9912 ... added 6``) and moved
three, which the frozen placement forbids. The stage now pads each new
flop's D pin with delay cells on the placed estimate until hold keeps
0.13 ns, before routing: one cell each, 0.160 and 0.578 ns of estimated
slack, and ``shift hold WNS 0.128`` after routing with no repair.

4 Routing
=========

The released global routes stayed loaded (``global_route
-start_incremental``). The wires of the 95 nets that the ECO created or
whose pins changed (66 released nets and 29 new ones) were removed, and the
nets were routed globally and in detail. The router finished with 0
violations and no antenna. Sign-off's frozen check counts 106 nets
rerouted, and a comparison of the two DEFs shows 13 released nets that the
ECO did not touch among them, which the router moved to make room. None of
them is a clock net: the only clock nets whose wires changed are the two
leaves of section 2. The goal bounds ``nets_rerouted`` at 120. The clock
skew of ``clk`` stayed at 0.071 ns against the 0.08 ns bound of release
1.1.

5 Figures against release 1.1
=============================

The following table gives sign-off's figures of the top in the record run
of release 1.1 (``753140d``) and of the ECO top.

==============================  ====================  ====================
Figure                          kfp_top, 1.1          kfp_top_eco, 1.2
==============================  ====================  ====================
Verdict                         SIGNOFF PASS          SIGNOFF PASS
Setup WNS, slow                 +0.311 ns             +0.311 ns
Hold WNS, fast                  +0.100 ns             +0.100 ns
IR drop, VDD and VSS            0.318% and 0.314%     0.318% and 0.314%
Power, workload window          224.27 mW             224.29 mW
Die area                        5,753,419 um2         5,753,419 um2
Placed cells                    39,228                39,257
Cell area                       549,614 um2           550,030 um2
Clock skew, clk                 0.071 ns              0.071 ns
Registers                       3,402                 3,404
Synthesized cells               34,150                34,177
Cells added, removed, moved     -                     29, 0, 0
Nets rerouted                   -                     106
==============================  ====================  ====================

The own checks on the ECO top (``make own-checks-eco``) gave flat timing of
+0.384 ns setup and +0.092 ns hold, an idle ratio of 1.4%, channels of
22.68 um, 8 of 8 view SDC rows within 2%, and the views read back within
0.097 ns. ``make equivalence-top-eco`` proved the patched RTL, its
synthesis, the spliced netlist and the routed ECO netlist equal in three
jobs, each ``EQUIVALENT (exit 0)``.

6 What failed and what was not checked
======================================

* One equivalence job of the spliced netlist against the patched RTL ended
  ``INCONCLUSIVE (exit 2): budget-exhausted 362 compare points are not
  decided`` after 600 s, with the stages of the 1.1 synthesis and again with
  those of the patched synthesis as hints. The chain of three jobs above
  replaced it.
* The first whole run of ``kfp_top_eco`` in the working build ended in LVS
  with ``inside/kfp_lane: nothing shows that this macro is clean``, and its
  DRC read the lanes in full (8,192 ``metal1_pin_Offgrid`` markers of the
  kit's SRAM cell), because the lane's GDS had been written again and the
  lane had not yet passed a whole run on it. After the lane's whole run,
  both passed. ``make signoff`` signs off the lane first.
* Nothing tests the reset of the event register: a lost reset there shows
  only if ``rst_n`` comes while it is high and the LOR clock then stops.
  The testbench's reset sweep keeps a header waiting at the port, which
  keeps that clock running, because with the port idle a reset while
  ``subray_gen`` holds a sub-ray trips ``siddon_setup``'s ``point_held``
  assertion at the first gated edge after the reset.
* The event register is one cycle long because ``siddon_setup`` is busy in
  the cycle after it takes a sub-ray, which keeps ``lor_clk`` running. The
  testbench's sweep shows this, but no assertion in the RTL holds it.
* The floorplan check reads the ECO top's utilization on the routed DEF,
  since the ECO has no placed DEF before the clock tree: 55.7% with the
  tree and repair cells of 1.1, against 53.4% placed in 1.1.
* The stricter antenna deck (``make check-antenna``) was not run on the ECO
  top's GDS.
