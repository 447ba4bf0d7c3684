==============================
Closure of the 125 MHz grade
==============================

This record covers the closure of both levels at 8.0 ns, from the routed
layouts of release 1.0 (flow ``73ddd28``, signed off at 8.5 ns) to the
layouts of release 1.1. The RTL is unchanged at ``1b2e196``. Slack is
sign-off's, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, unless a
line says otherwise.

1 Paths at 8.0 ns before any fix
================================

The following table lists every path of the 1.0 sign-off runs and of the
1.0 flat check that fails or comes within 0.1 ns when the period falls by
0.5 ns, with the fix chosen for each. Setup slack at 8.0 ns is the 8.5 ns
figure less 0.5 ns. Hold does not move with the period.

=====  ==============================================  ==================================  ========  ========  ====================================
Level  Start point                                     End point                           8.5 ns    8.0 ns    Fix
=====  ==============================================  ==================================  ========  ========  ====================================
top    u_siddon_setup.y1_q[9]                          u_siddon_setup.u_rsqrt.u_macro      +0.357    -0.143    hold delay moved onto the AHB
                                                       (A_ADDR, 46 stages)                                     branch ahead of the select
top    u_siddon_setup.s4_q[102]                        u_siddon_setup.s1_q[53]             +0.518    +0.018    placement with the new clock
top    u_siddon_setup.select[2]                        u_siddon_setup.crossing_q[90]       +0.524    +0.024    placement with the new clock
flat   u_siddon_setup.y1_q[16]                         u_siddon_setup.u_rsqrt.u_macro      +0.398    -0.102    as the top's first row
flat   u_siddon_setup.select[2]                        u_siddon_setup.crossing_q[90]       +0.542    +0.042    as the top's third row
lane   ray_data (input port)                           u_ports.ray_data_q                  +0.082    +0.082    hold margin at the stream inputs
                                                                                           (hold)    (hold)    (minimum input delay -0.1 ns)
=====  ==============================================  ==================================  ========  ========  ====================================

The lane's tracer step (``next_q`` to ``s1_length``, +0.969 ns at 8.5 ns)
keeps +0.47 ns at 8.0 ns and needed no fix. No path showed a depth that
placement could not close, so the RTL was not changed, and the latency stays
at 86 cycles.

2 Fixes
=======

Reciprocal table address. The table's ``A_ADDR`` pins take a select between
the setup's datapath and the AHB table address. In shift mode ``hclk`` and
``clk`` are timed together, so the AHB branch needs hold delay into the
SRAM, and in 1.0 the hold repair put two delay cells (1.0 ns at the slow
corner) on the nets after the select, which the datapath shares. The clock
tree stage now marks those nets, from each pin back to the select gate,
dont-touch before hold repair (``hold_shared_segments`` in the flow's common
procedures, commit ``0db12a2``). The repair then puts its delay cells on the
AHB branch in front of the select. On the routed top of ``ea00f4d`` no
hold cell stands on the nets after the select, which carry only setup
buffers, and the seven hold cells of the table address drive select
inputs. The path no longer appears
among the five worst of either level.

Setup sharing loop. The two-cycle loop of ``siddon_setup`` was placed and
repaired again with the 8.0 ns clock and closed without a change of its
own. Its worst endpoint read +0.157 ns in the first routed top and lies
outside the five worst (above +0.52 ns) in the second, after the lane's new
views moved the top's placement.

Lane inputs. The stream inputs of the lane now hold against data 0.1 ns
ahead of the lanes' mean clock edge (constraints, section 3.4). The lane's
worst hold endpoint is still a ``ray_data`` port register, at +0.048 ns
against that earlier data, which is +0.148 ns against data at the edge,
where 1.0 had +0.082 ns.

Global routing. At 8.0 ns the repair buffers left single gcell edges one to
four tracks over their adjusted capacity at both levels. The lane's
hotspots were in the tracers, beside the MAC and at the north end of the
port group. Its placement is now routability-driven at a density of 0.56
(0.60 in 1.0), with Metal2 and Metal3 adjustments of 0.50 and 0.40 (0.60
and 0.50). The top's two edges were at the channel mouths on the spine's
edges, and its Metal2 adjustment is 0.20 (0.25). Both levels then routed
with no overflow and no router violation.

Top with the new grid. After the grid of the top was redesigned for the
feed at the die edges, the spine's denser TopMetal1 via stacks left one
track over at the west channel's mouth and in the east channel, so the
top's Metal2 and Metal3 adjustments became 0.15 and 0.25. The top routed
at ``2a44d4e`` then failed sign-off's setup at -0.160 ns on ``y1_q`` to the
table's ``A_ADDR[6]``. Hold repair had resized a setup buffer on the shared
segment after the select into a 0.79 ns delay cell
(``sg13g2_dlygate4sd3_1``), since only the nets and not their cells were
dont-touch. The sharing loop failed too, at -0.127 ns on ``select[0]`` to
``crossing_q[49]``, with 0.196 ns of clock skew against the path (launch
1.727 ns, capture 1.531 ns). Three changes at ``b536456`` fixed both. The
cells on the shared segment are dont-touch as well as its nets. The flow's
functional constraints hold ``test_mode`` at 0, as sign-off's do, because
in that mode it only drives the shift-mode reset bypass into the lanes,
and the flow times the shift mode with its own constraints. The top's
clock tree skew bound went from 0.15 to 0.08 ns. Sign-off's timing groups
then read +0.311 ns setup and +0.100 ns hold.

3 Figures
=========

The following table gives the figures before and after, from timing runs
of sign-off (``--only slack,clocks,electrical,sdc,constrained,exceptions``)
and the flat check (``make check-flat-timing``), all at 8.0 ns on the
layouts of flows ``ea00f4d`` and ``b536456``. The lane is the same in both.

==============================  ==================  ====================  ====================
Figure                          1.0 at 8.5 ns       8.0 ns, ``ea00f4d``   8.0 ns, ``b536456``
==============================  ==================  ====================  ====================
Top setup WNS                   +0.357 ns           +0.434 ns             +0.311 ns
Top hold WNS                    +0.107 ns           +0.111 ns             +0.100 ns
Lane setup WNS                  +0.969 ns           +0.673 ns             +0.673 ns
Lane hold WNS                   +0.082 ns           +0.048 ns (min -0.1)  +0.048 ns (min -0.1)
Flat setup WNS                  +0.398 ns           +0.440 ns             +0.384 ns
Flat hold WNS                   +0.102 ns           +0.092 ns             +0.092 ns
==============================  ==================  ====================  ====================

At ``ea00f4d`` the top's worst setup path was the read of response copy B
into its capture register (+0.434 ns), whose SRAM clock-to-output of about
6.5 ns bounds it. At ``b536456`` it is the sharing loop of
``siddon_setup``, from ``select[0]`` to ``s1_q`` (+0.311 ns). The lane's is
the read of bank 1 into its capture registers (+0.673 ns), a single stage
after the macro.

Boundary budgets. ``make boundary-timing`` on the parasitics of the whole
runs at ``3e2bd69`` measured each side of the lane ports in place, slow
corner, worst of the four lanes. The following table gives the top's side
against the lane's budget.

==========  ==========  ==========  ==========  ===========
Ports       Top's side  Budget      Lane side   Flat slack
==========  ==========  ==========  ==========  ===========
rst_n       3.283 ns    3.00 ns     3.599 ns    +0.973 ns
valids      3.588 ns    4.25 ns     2.617 ns    +1.589 ns
ray_data    2.157 ns    5.25 ns     1.607 ns    +4.102 ns
img_data    3.813 ns    5.25 ns     1.737 ns    +2.555 ns
cnt_ready   0.773 ns    5.25 ns     1.301 ns    +5.675 ns
ray_ready   5.087 ns    5.65 ns     1.530 ns    +1.477 ns
img_ready   3.867 ns    4.65 ns     1.991 ns    +2.170 ns
cnt_data    4.383 ns    5.20 ns     1.357 ns    +2.010 ns
==========  ==========  ==========  ==========  ===========

The top's reset tree to the lanes overruns its 3.0 ns share by 0.28 ns,
and the path closes only because the lane's side leaves 1.4 ns of its own.
The budget was not changed.

4 Not checked here
==================

These figures come from timing groups of sign-off and from the flat check,
not from whole runs. The whole runs, the power grid and IR drop at full
load, and the release runs are recorded in the run table.
