====================================
Equivalence of the top with its RTL
====================================

The reciprocal table of ``siddon_setup`` is addressed by
``table_enable ? table_addr : {x_scale[0], x_f.mant[14:8]}``, where ``x_f``
is the 16x16 product ``xl_p`` normalised in the same cycle. Traced back
from the table's ``A_ADDR[7:0]`` in the routed netlist, this cone has 1,488
cells and reaches 77 register bits (``s2_q`` 34, ``y1_q`` 17, ``s4_q`` 16, ``select[6]``,
``rsqrt_table_enable`` and ``address_hold[9:2]``). Sign-off's RTL check of
release 1.0 left 494 of the top's 11,664 compare points, these pins among
them, to 20,000 random cycles. Release 1.1 moved the hold delay of the AHB
table address onto the AHB branch ahead of the select, which changes no
logic.

All runs below are on the top built at ``58dcf77`` with 4 threads. Its
routed and synthesized netlists are byte for byte those of the build at
``0db12a2``, on which the first runs of sections 1 and 2 were made.

1 Sign-off's RTL check at 8.0 ns
================================

``signoff run -j 4 signoff/kfp_top.toml --only equiv,rtl`` passed both
checks in 3 min 29 s. The RTL check still proves all but 488 points::

    PASS  equiv        6 of 6 items passed, 19 s
    PASS  rtl          7 of 7 items passed, 208 s
            note: not a full proof: 488 of 11664 compare points rest on 20000
            random cycles (u_siddon_setup.u_rsqrt.u_macro/A_ADDR[0],
            u_siddon_setup.u_rsqrt.u_macro/A_ADDR[1],
            u_siddon_setup.u_rsqrt.u_macro/A_ADDR[2] and 485 more)

The check compares register by register, and its solver stops at 3,000
conflicts a point. The points it leaves lie in the setup's arithmetic and
in ``subray_gen``'s 8x8 weight product, not at the hold cells, which is why
moving the cells changed nothing. The following table gives them by
register, from ``points.txt`` of the 1.0 release run and of this run.

=============================================  ============  ============
Register or pin                                Release 1.0   58dcf77
=============================================  ============  ============
``u_siddon_setup.s1_q``                        110           110
``u_siddon_setup.crossing_q``                  92            92
``u_siddon_setup.s4_q``                        64            64
``u_siddon_setup.s5_q``                        66            59
``u_siddon_setup.length_sq_q``                 30            31
``u_siddon_setup.p_q``                         23            23
``u_siddon_setup.y1_q``                        17            17
``u_siddon_setup.x_mant_q``                    16            16
``u_siddon_setup.q_q``                         16            16
``u_siddon_setup.u_queue.out_data``            16            16
``u_siddon_setup.s2_q``                        14            15
``u_subray_gen.ray_point_weight``              12            12
``u_siddon_setup.half_q``                      8             8
``u_siddon_setup.u_rsqrt.u_macro/A_ADDR``      8             8
``u_siddon_setup.odd_q``                       1             1
``u_siddon_setup.step_q``                      1             0
Total                                          494           488
=============================================  ============  ============

The counts differ in ``s5_q``, ``s2_q``, ``length_sq_q`` and ``step_q``,
with the netlist synthesized at 8.0 ns. All eight address pins stay
undecided in that check.

2 Proof with the equivalence checker
====================================

The project's equivalence checker was run on the top as the lane's target
runs it: a reference written from the RTL, hints from the synthesis stages,
``scan_out`` taken off, ``scan_en`` and ``test_mode`` held at 0, ``clk`` and
``hclk`` listed with the control rule off, the resets ``rst_n`` and
``hresetn`` applied, and the four ``kfp_lane`` and the three SRAMs as boxes
compared at their pins. Registers are matched freely. The following table
gives each job.

====================================  ==================  ===========  =======  ======================================
Golden                                Netlist             Result       Time     Figure
====================================  ==================  ===========  =======  ======================================
RTL                                   routed              no answer    1793 s   58 points undecided, 6.7 GB
RTL, synthesized netlist as a hint    routed              no answer    900 s    59 points undecided
RTL                                   synthesized         proved       52 s     69 outputs, 1,394 box pins, 1.1 GB
synthesized                           routed              proved       2 s      69 outputs, 1,394 box pins
synthesized, control rule on          routed              no answer    -        control hazard: several clocks
synthesized                           routed, A_ADDR[7]   not equal    18 s     planted case, as it must
                                      and [6] swapped
====================================  ==================  ===========  =======  ======================================

The single job from the RTL to the routed netlist runs out of time in the
arithmetic of ``siddon_setup`` (``s1_q``, ``p_q`` and ``crossing_q`` bits
of up to 6,967 gates over 74 registers and inputs). The synthesis stages
lead its search from the RTL to the synthesized netlist, and there they
serve (the proof takes 52 s). The proof from the synthesized to the routed
netlist takes 2 s. Each job proves that every behaviour of its netlist after the
resets is one of its golden's, so the two together prove the routed
netlist against the RTL. Both passes carry a certificate that was checked
apart from the search. Sign-off's own equivalence check proves the same
routed netlist against the synthesized one, register by register (section
1).

The table's address pins are among the 1,394 box pins of both proofs, and
the planted case fails on ``A_ADDR[7]`` of ``u_siddon_setup.u_rsqrt.u_macro``.
So the 488 points, the eight address pins included, are proved for the
routed netlist of ``58dcf77``. ``make equivalence-top`` runs the two jobs
(55 s), ``make signoff`` runs it among the own checks, and
``make check-planted-equivalence`` shows it failing on the swapped pins.
The tool messages are in ``tools/README.rst``, section 5.

3 What stays unchecked
======================

Sign-off's RTL check makes its own proof, so its note of 488 points on
random cycles will stand in every sign-off run of this netlist. The proof
above holds with ``scan_en`` and ``test_mode`` at 0, from the resets, and
with the lanes as boxes (the lane's own target proves its placed netlist).
With the control rule off it does not look at pulses on clocks, clears and
the crossings between ``clk`` and ``hclk``, which sign-off's crossing check
covers. The scan mode is left to the scan shift check.
