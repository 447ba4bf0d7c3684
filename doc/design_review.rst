===========================
kakapo-fp design review
===========================

The plan was reviewed before design work by reading and arithmetic, against
the requirements, in ordinary operation, at limits, errors and mode changes,
and against the budgets. A second review of the plan later added five cases,
and the plans of the 125 MHz grade and of release 1.2 were reviewed the
same way (sections 6 and 7). Section 8 lists the verification gaps that
release 1.2 left open and that release 1.2.1 closes, section 9 the
findings of the review of release 1.3, a derivative in smaller outlines,
section 10 those of release 1.4, the tape-out database, section 11
the faults at the ports that release 1.4.1 mends, and section 12 a fault
that the tests of release 1.4.1 let pass.
Each finding below has its failing case, its severity, the fix in the design,
and the test or run that covers it. The last column says whether that test or
run has been made, and with what result, at the commit given in the README's
results table. Sections 6 to 12 give their results in their own last
column.

1 Findings of the first review
==============================

The following table lists the findings of the first review.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
DR-01  Bins bound to one lane leave three lanes idle,      serious   Load mask puts a sector in several lanes, record     Bench runs workload (sector in four lanes) and      see 5
       3.7 M segments/s against 14.7                                 queue per lane, dispatch to any lane of the bin      rotate (one-pair bins over four sectors)
                                                                     with room, collect restores LOR order
DR-02  Merge joins queue heads only: axis-parallel         serious   Each tracer folds crossings of one word into one     Bench run directed, case axis, cycles per segment   see 5
       sub-rays in four words give 64 reads a segment                record, the merge joins heads by word
DR-03  A sub-ray that misses the sector never ends its     serious   Setup flags empty sub-rays, the tracer emits an end  Bench run directed, case misses, with a watchdog    see 5
       segment, so the lane and collect hang                         marker only, the MAC counts every segment            and one count per pair
DR-04  Entry voxel from an approximate reciprocal gives a  serious   Rough entry from 1/P, then exact correction against  Model test against a double-precision trace, and    see 5
       negative first length or an index of -1 or 16                 both bounding planes, clamped to 0 to 15             bench run directed, case planes
DR-05  One square root per segment weights deep sub-rays   serious   One reciprocal square-root seed per sub-ray gives    Model test against a double-precision trace,        see 5
       6% wrong                                                      1/P and L/P                                          sub-ray by sub-ray
DR-06  rst_n alone with an AHB read pending: every later   serious   Each side waits for the other's synchronised         Bench run reset handshake (rst_n start swept in     see 5
       read returns the previous one                                 handshake to be idle; minimum reset length 80 ns     1 ns steps over 40 ns, W1C register)
DR-07  hresetn alone with a table write in flight writes   serious   Holding registers without reset, changed only when   Bench run AHB reset (hresetn swept 0 to 40 ns,      see 5
       entry 0 of both copies with zero                              a transfer starts; wait for idle acknowledge         both copies read back)
DR-08  rst_n during a sector load leaves the router        serious   img_first marks the header, the router drops beats   Bench run core reset (words 0, 1, 500, 1023)        see 5
       misframed                                                     until it, LOR beats carry a header flag
DR-09  A load inside an open bin overwrites a sector the   serious   Load waits until no open or queued bin maps to the   Bench run load ordering (load started in each       see 5
       bin still needs                                               lane; the lane reads as loading from the header      cycle of a gap inside a bin)
DR-10  Scan shift through reset synchronisers clears the   serious   Reset synchroniser wrappers pass the raw pin in      Scan shift simulation through every chain           see 5           
       chains                                                        test mode                                                                                                                  
DR-11  Lane clock gate behind its own port register loses  serious   Gate enable from the raw valid ports and the lane's  Bench runs idle and load ordering (single beats     see 5
       a record                                                      busy state, timed against the gate's early clock     after long gaps); gate-level simulation later
DR-12  The spine's north half is over-full                 serious   Spine budgeted by region, siddon_setup and the       Per-region utilization after global placement       see 5
                                                                     256x16 south of the centre line
DR-13  The lane's east strip is over-full                  serious   Tracers, queue, merge and MAC in the band between    Per-region utilization and the lane's global-route  see 5
                                                                     the banks; only port registers in the strip          overflow
DR-14  Neither level reaches 52% utilization               serious   Lane about 1075 x 875 um, top about 2520 x 1795 um,  Floorplan check on both levels' placed DEF          see 5
                                                                     copies turned 90 degrees
DR-15  North lanes' ports face the copies across a         serious   Ports packed into 150 um next to the channel,        Global route of the top floorplan with the lane     see 5            
       narrow sliver                                                 copies turned and kept clear, hard blockages         abstracts, no overflow around the copies                             
=====  ==================================================  ========  ===================================================  ==================================================  ===================

2 Cases of the second review
============================

The second review worked cases through the plan without running anything.
All five held for the plan, and each is fixed in the specification. The
following table lists them.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
R2-1   One 64-bit beat cannot hold both crystals' full     serious   A pair is two beats, each with a full-precision      Model and bench cases with crystals facing x and    see 5
       positions and face axes, so depth offsets move                position, angle bin and face axis and sign;          y, nonzero depth and face offsets
       samples along the wrong axis                                  subray_gen rotates the offsets
R2-2   A load overwrites a sector whose beats are still    serious   Per-lane count of pairs taken but not dispatched;    Bench run load ordering (load arriving while the    see 5
       between intake and dispatch                                   a load waits until it is zero                        last beats of a bin are in the pipeline)
R2-3   An updated copy of the open bin's sector can never  serious   Close header that ends the open bin, names no        Bench run load ordering (close header, update,      see 5
       load, or the bin uses the old image                           sector and never waits; host order stated            then the next bin)
R2-4   A core reset during an AHB access hangs the bus     serious   Core reset synchronised into hclk ends the access    Bench run reset handshake                           see 5
                                                                     with ERROR; clk side request synchroniser resets
                                                                     busy
R2-5   A core reset during a table access can corrupt a    serious   rst_n clears CTRL.TABLES_VALID and crystal beats     Bench run core reset (TABLES_VALID reads 0 and      see 5
       table entry that nothing then marks                           wait until the host reloads and sets it              beats wait)
=====  ==================================================  ========  ===================================================  ==================================================  ===================

3 Findings of later work
========================

Synthesis and the testbench showed two faults of the plan's budgets. The
following table lists them.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
L-1    The exact setup needs 24 multipliers at one         serious   Three sub-rays per pair; setup multipliers shared    Cell counts per level and unit at synthesis and     see 5
       sub-ray per cycle, 60,000 cells against a top of              over two-cycle steps; lane queue and MAC reduced;    placement, floorplan check at 52%
       13,000; a lane is 32,000 cells against 17,000                 both floorplans sized from the measured counts
L-2    At four sub-rays a workload segment needs 34.7      serious   Three sub-rays (29.5 reads), merge joins the word    Bench run workload, FIGURE msegments_per_s          see 5
       image reads, so four lanes cannot reach 14.7 M                behind each head, dispatch and lookup stop starving
       segments/s                                                    the lanes
=====  ==================================================  ========  ===================================================  ==================================================  ===================

4 Findings of the review of the repository
==========================================

A review of the repository and its records at the first signed-off state
found seven faults in what is handed on and recorded. The following table
lists them.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
R3-1   Hand-off SDC sources a file of the sign-off         serious   View SDC written as plain SDC by a script:           make check-view-sdc: a fresh OpenSTA session per    see 5
       installation and sets case analysis only when                 unconditional case analysis, numeric budgets         level, mode and corner on the views alone, slack
       SIGNOFF_MODE is set, so a plain timer stops at the            against a named reference pin, every exception       within 2% of the period of sign-off's; planted
       source line or times scan_en and test_mode free               with its reason                                      case view_sdc_bad
R3-2   The Makefile's equivalence target, a record         minor     Target equivalence-lane, synthesis in the record,    Search of the tree for the four tool names and      see 5
       heading and the flow's routed repair name or call             routed repair and extraction through a hook file     the layout tool's own commands outside tools/
       a tool outside tools/                                         in tools/
R3-3   No worst static IR drop per supply net is           minor     README and integration notes give each net's drop    ir check of the whole sign-off runs                 see 5
       reported against the shares of 1.5% (lane) and                at each level and their sum per rail
       1.0% (top)
R3-4   Sign-off's 47.8 mW and the idle check's 148.3 mW    minor     Each figure is given with its window, corner and     power check of the whole runs and make              see 5
       are both called full-load power                               parts; the flat figure over the workload window      check-power
                                                                     is the block's full-load power
R3-5   Only WNS is recorded, so nothing shows what sets    minor     Excerpts of the worst paths from each whole run      make paths on the whole runs; planted case          see 5
       the top's +0.357 ns or the lane's +0.082 ns hold              (make paths), and the next step for each level       path_excerpt_bad
                                                                     in the closure record
R3-6   The flow repairs on nominal extraction while        moderate  Gap measured on the same endpoints and carried       Flow rebuild and whole runs at the commits in       see 5
       sign-off scales its own by 1.12 and 0.88, so the              as the routed repair's margins (0.06 ns setup,       the run table
       top's flow slack reads 53 ps better                           0.03 ns hold); the run table gives flow and
                                                                     sign-off figures per level
R3-7   The layout picture leaves the reciprocal table      minor     The top's picture labels every macro, and a          make pictures on the routed DEFs                    see 5
       unlabelled and no picture of the lane is                      picture of the routed lane shows its banks
       committed
=====  ==================================================  ========  ===================================================  ==================================================  ===================

5 Status of the tests and runs
==============================

The following table gives the result of each test or run named above. The
testbench figures come from the twelve runs at ``76927b6`` and later, the
model checks from ``python3 model/test_model.py``, and the layout figures
from the builds of flow ``73ddd28`` where a row names it, and from the
placement run at ``3316471`` otherwise.

=========  ==========================================================================================
ID         Result
=========  ==========================================================================================
DR-01      Runs workload (15.39 M segments/s) and rotate (13.65 M segments/s) pass; at 8.0 ns
           in the whole runs at ``753140d``, 16.35 and 14.50 M segments/s
DR-02      Run directed, case axis: 12 merged reads a segment in the model, 16 cycles a segment
           (set by the 16 crossings of each sub-ray), held to 1.25 times the larger; passes
DR-03      Run directed, case misses (one to three empty sub-rays, and all-miss pairs back to back
           and at bin edges): passes with one count per pair
DR-04      Model test: entry within 2^-12 voxel of a plane on each axis and side, against the exact
           trace, entry voxel exact and lengths nonnegative; passes. Run directed, case planes: passes
DR-05      Model test of deep samples, sub-ray by sub-ray against the exact trace: passes
DR-06      Run handshake (rst_n start swept over 60 ns with a read, a W1C and a write pending): passes.
           From release 1.4.1 the run also holds refused_reset (section 11)
DR-07      Run ahb_reset (hresetn swept 0 to 60 ns after a table write, both copies read back): passes.
           From release 1.4.1 the run also holds ahb_start (section 11)
DR-08      Run core_reset (rst_n at words 0, 1, 500 and 1023 of a load): passes
DR-09      Run load_order (load started in each of the 102 cycles of a gap inside a bin): passes.
           From release 1.4.1 the run also holds bin_remap and cut_load (section 11)
DR-10      Scan shift check on the routed netlists of flow ``73ddd28``: every chain of both levels
           (four through the lanes) shifts 0011 and a single 1 out after exactly its flop count; passes
DR-11      Runs idle and load_order pass on RTL, and on the synthesised and routed netlists of both
           levels from three random starts and from all ones (sign-off gatesim in the whole runs at
           ``07352bf``). Run idle also sends a lone pair to each lane after a drain and requires
           equal latency on all four. The enable path is timed against the gate's clock pin in both
           whole runs, with no negative slack
DR-12      Top regions after placement: north 52.3%, centre 56.2%, south 52.0% (``73ddd28``). The
           spine was widened to 600 um for the measured counts (L-1). Top global route: no overflow
DR-13      Lane regions after placement: band 52.5%, east strip 51.7% (``73ddd28``). Lane global
           route: no overflow
DR-14      Utilization 52.2% (lane) and 52.9% (top) after placement (``73ddd28``); release 1.1
           52.4% and 53.4% (flow ``b536456``)
DR-15      Top global route with the lane abstracts: no overflow once the channels and the spine's
           edges beside them were kept free of cells and the lanes took their own input diodes
           (``runs/closure.rst``), and no router violation
R2-1       Model and bench cases with crystals facing x and y and nonzero depth and face offsets pass
R2-2       Run load_order (load 0 to 15 cycles after a bin's last beat): passes
R2-3       Run load_order (close header, sector update, next bin): passes
R2-4       Run handshake (accesses during and across a core reset end with ERROR or OKAY): passes
R2-5       Run core_reset (TABLES_VALID reads 0, crystal beats wait until it is set): passes
L-1        Lane 22,494 and top 33,658 cells after synthesis, 141,383 routed in all (4 x 25,909 +
           37,747, ``73ddd28``), at 52% placed; the plan's size is corrected to these counts and
           the outline frozen as a goal, met at both levels in the runs at ``0f4d0cd``; release
           1.1 has 145,320 (4 x 26,523 + 39,228, flow ``b536456``) in the same outlines
L-2        Workload 15.39 M segments/s at three sub-rays, 16.35 at 8.0 ns (``753140d``)
R3-1       make check-view-sdc on the views of flow ``73ddd28``: 16 of 16 level, mode, corner and
           check rows within 2% of the period of the whole runs at ``0f4d0cd`` (largest 0.173 ns
           of 0.8 in shift); the planted view fails on its misnamed port; passes
R3-2       git grep for the four tool names and the layout tool's own commands outside tools/:
           none; passes
R3-3       Worst drop 0.022% / 0.021% (lane VDD / VSS) and 0.090% / 0.083% (top), 0.112% and
           0.103% per rail, in the whole runs at ``0f4d0cd``; passes
R3-4       README and integration notes, section 4: full load 183.6 mW over the workload window,
           sign-off's 47.8 mW over the whole run; done
R3-5       runs/paths_kfp_lane.txt and paths_kfp_top.txt from the whole runs at ``0f4d0cd``, next
           steps in runs/release.rst; the truncated report fails; done
R3-6       Gap 0.050 / 0.057 ns setup and 0.004 / 0.011 ns hold (lane / top), carried as margins;
           the flow rebuilt bit for bit, and the run table gives both figures; done
R3-7       doc/layout_top.png with all seven macros labelled and doc/layout_lane.png with both
           banks, drawn by make pictures; done
=========  ==========================================================================================

6 Findings of the review of the 125 MHz grade
=============================================

The plan of release 1.1 (125 MHz, 8.0 ns, same outlines) was reviewed
against the requirements, the plan and the 1.0 run records, with the
budgets recomputed at 8.0 ns. The following table lists its findings, with
the result of each test or run in the whole sign-off runs of both levels
and the project's own checks on the layouts of commit ``3e2bd69``.

=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Result at 3e2bd69
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
R11-1  At 125 MHz full load is about 195 mW. Fed only at   serious   Power and IR over the workload window, supplies fed  Power and IR of the whole sign-off runs of both     Top 0.318% / 0.314% (VDD / VSS) at 224.27 mW,
       the die edges, as the chip must feed it, the 1.0              only at the strap ends on the west and east die      levels over the workload window (133,036 to         lane 0.080% / 0.071% at 44.49 mW, 0.398% and
       TopMetal2 straps (2.2 um at 75.6 um) drop about               edges, TopMetal2 straps 4.0 um at 37.8 um a net and  164,348 ns of the workload run)                     0.385% per rail against 2.5%; passes
       1.2% against the top's 1.0%, which 1.0's 0.090%               spine TopMetal1 2.2 um at 37.8 um, feed points
       (whole straps fed, at the 47.8 mW run average)                stated in the integration notes, section 3
       could not show
R11-2  The flat check read +0.398 ns at 8.5 ns, so         serious   Flat paths named beside the levels' and fixed with   make check-flat-timing at 8.0 ns, both modes        Setup +0.384 ns, hold +0.092 ns, both modes;
       about -0.10 ns at 8.0 ns, on paths (y1_q to the               them (hold delay moved onto the AHB branch ahead of                                                      passes
       reciprocal table's A_ADDR) that the plan's                    the table's address select), flat check with the
       starting table did not name                                   test pins at their functional values
R11-3  hclk (20 ns) meets clk (8.0 ns) at two offsets      minor     Crossing and reset runs at 7.96 ns (199 offsets      The bench runs' period plusargs in both levels'     Every bench run passes at its period in the
       only (1.3 and 5.3 ns), repeating every 40 ns, so              0.04 ns apart), workload, rotate and idle at         sign-off designs, and the four-state reset check    whole runs, and the reset check passes on RTL
       the crossing and reset runs see one interleaving              8.0 ns, with the reason in the specification,        at 7.96 ns                                          and on the routed netlists
                                                                     section 8
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================

7 Findings of the review of release 1.2
=======================================

The plan of release 1.2 (ERROR bit 3, SAMPLE_INSIDE, as a functional ECO on
the routed top of release 1.1) was reviewed against the requirements, the
plan, the released RTL of the units it touches, the sign-off configuration
and the scan scripts, and every sample point of the locked testbench's
cases was decoded. The following table lists its findings, with the result
of each test or run in the whole sign-off run of ``kfp_top_eco`` and the
project's own checks on the ECO top, as the README's release section gives
them.

=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Result
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
R12-1  With a bin open and no AHB access in flight, a      serious   The event register of ``subray_gen`` joins the       Bench run directed of ``kfp_top_eco``, case         Passes on the patched RTL, on the ECO's
       pair with a sample point inside sets the event at             enable of ``u_ahb_clock_gate`` beside the other      inside: pairs with the AHB side idle from before    synthesized netlist and on the routed ECO
       edge E, the gate is closed at E+1, and ERROR[3]               three events, ORed into the released enable net      the pair until its count, ERROR read afterwards     netlist (bench and gatesim)
       never sees an edge                                            ahead of the gate's GATE pin
R12-2  A flop hung on the nearest leaf can land on an      serious   The event flop on a ``lor_clk`` leaf and ERROR[3]    Own scan check through every chain of the ECO       Both flops in chain 3 (4,156 flops), every
       ``hclk`` leaf (chain 4) or a full leaf, which                 on an ``ahb_clk`` leaf, each with a free slot        top; sign-off's crossings, equiv and electrical     chain shifts; crossings, equiv and
       breaks equivalence, the one-domain chains and                 under the fanout limit of 8, both in chain 3 on      checks of ``kfp_top_eco``                           electrical pass
       the fanout limit                                              ``clk``, reset from the ``core_rst_n`` tree
R12-3  Copying cones from a fresh synthesis leaves         serious   Only the new registers' cones are copied, each       [frozen] of ``kfp_top_eco`` (placement, ports,      29 cells added, 0 removed, 0 moved, 0 resized;
       1.1's read-data bit 3 gates dead, and sweeping                reused net proved equal by a solver; the new term    pins, pin order, outline, clock tree with the two   frozen passes with the two new sinks as its
       them removes 1.1 cells                                        is ORed into the released D net of read-data bit 3   new sinks listed); goals on cells added and         only exceptions
                                                                     and the released enable net of the AHB gate          removed
R12-4  Incremental routing moves neighbours and clock      medium    The rerouted nets are bounded in the goals and the   ``nets_rerouted`` and ``clock_skew_ns`` goals of    106 nets rerouted (95 changed by the ECO),
       trunks, so only-the-changed-nets fails and the                clk skew is held to the 0.08 ns of release 1.1       ``kfp_top_eco``, and its timing groups              skew 0.071 ns; setup +0.311 ns, hold
       0.08 ns skew of 1.1 can shift                                                                                                                                          +0.100 ns, as in 1.1
R12-5  Equivalence against a fresh flat synthesis must     risk      ``files.synth`` is 1.1's synthesized netlist with    equiv and rtl of ``kfp_top_eco``; make              equiv and rtl pass; equivalence-top-eco
       prove two multiplier structures against each                  the cones spliced in; the project's own check        equivalence-top-eco                                 proves RTL, patched synthesis, spliced
       other                                                         chains the patched RTL to it                                                                             netlist and routed netlist equal
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================

8 Verification gaps closed in release 1.2.1
===========================================

Release 1.2 left the reset of its event register untested, its one-cycle
length unchecked, five surviving mutants without a test, and the stricter
antenna deck outside ``make signoff``. Release 1.2.1 closes these in the
testbench, the assertions and the own checks, with every netlist, DEF and
GDS of release 1.2 unchanged. The following table lists each gap, with the
result of its test or run in the clean build of release 1.2.1 that the
README's release section gives.

======  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID      Failing case                                        Severity  Fix                                                  Covered by                                          Result
======  ==================================================  ========  ===================================================  ==================================================  ==============================================
V121-1  With the LOR port idle, ``rst_n`` while             minor     ``point_held`` moved to ``kfp_top``, sampled on      Bench run reset_combo, cut-pair sweep; ``make       The old form fails the sweep in 8 of 144
        ``subray_gen`` holds a sub-ray stops ``lor_clk``,             ``clk`` with the core reset                          check-planted-assertions``, case dropped_point      trials (cycles 6, 7, 9 and 11 after crystal
        and ``point_held`` (``|=>`` on ``lor_clk``) fired                                                                                                                      1), the new form passes; the planted copy
        after the reset on a correct design, so the reset                                                                                                                      fails ``point_held`` at 131,556 ns
        sweeps kept a header waiting
V121-2  ``read_latency`` keeps a ``$past`` history across   minor     Moved to ``kfp_lane``, sampled on ``clk`` and        ``make check-planted-assertions``, case             A 2 ns ``rst_n`` pulse failed the old form at
        a reset, so a reset of under three lane edges                 judged only after three edges out of reset           read_latency                                        143,817 ns and passes the new one; the planted
        compares a read from before it with a cleared                                                                                                                          copy fails ``read_latency`` at 131,772 ns
        pipeline
V121-3  The event register's reset is untested: a lost      medium    Cut-pair sweep of an inside pair with every port     Bench run core_reset of ``kfp_top_eco``; ``make     Passes; the copy without the reset fails with
        reset shows only if ``rst_n`` comes while it is               idle from crystal 2, ERROR read at the first         check-planted-event-reset``                         ERROR reading 00000008 at the first answered
        high and the LOR clock then stops                             answered access and 8 ``hclk`` cycles later                                                              access after the reset
V121-4  The event is one cycle long only through the        minor     ``inside_event_length`` in the release 1.2 patch     Every bench run of ``kfp_top_eco``; ``make          Passes; the planted copy fails
        setup's busy term, and no assertion holds it                                                                       check-planted-assertions``, case event_length       ``inside_event_length`` at 565,996 ns
V121-5  A lane whose busy is held high (MAC busy, lane      medium    None in the RTL; the gating rule is stated with its  ``make check-lane-clock``; planted mac_busy_high    12 of 12 runs pass; both planted copies fail
        busy) keeps its clock and both banks' clocks                  edge counts (specification, section 3)               and lane_busy_high                                  at the third edge after ``rst_n``
        running in idle with every port correct
V121-6  A lane whose clock stops with an image word in its  minor     ``img_take`` in the image memory's busy, as built    ``make check-lane-clock``, word check; planted      The planted copy fails on word 1023 of the
        port register writes the word only at the next                                                                     memory_busy_low                                     first load
        valid, and a reset in between loses it
V121-7  The stricter antenna deck was not part of ``make    minor     ``make signoff`` runs ``make check-antenna`` on the  ``make signoff``; ``make                            0 markers on the lane, top and ECO top GDS;
        signoff`` and was not run on the ECO top's GDS                lane, top and ECO top GDS                            check-planted-antenna-lane``                        the planted lane fails with 6 markers
======  ==================================================  ========  ===================================================  ==================================================  ==============================================

The two surviving mutants of the top, ``u_ahb_regs.u_request_sync.stage1``
and ``u_lane2.u_mac.p_valid`` without their resets, gave no failing case.
Run through all twelve runs from zeros, all ones and three random starts,
each left every port as the unchanged design did (``runs/mutants.rst``,
section 5).

9 Findings of the review of release 1.3
=======================================

The plan of release 1.3 (the function of release 1.2.1 in outlines about
18% smaller, placed at 70% utilization, as a new layout from the RTL) was
reviewed against the requirements, the whole plan and the SRAM macros'
LEF, with the outlines, the north edge, the lane's regions, the boundary
timing, the reset, the grid and the limits worked through again. It found
one serious fault and four minor ones. Three of the minor ones are fixed by
building the lanes' reset in the layout instead of the RTL. The following
table lists the findings, with the result of each test or run in the build
of flows ``73620b7`` (lane) and ``12a2368`` (top), as far as it has been
made.

=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Result
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
R13-1  With a lane core of about 999 x 890 um the band     serious   The lane's logic is placed over the band and the     Floorplan check on the placed lane (level and       Lane 69.1%, band and strip 69.1% each, 32.4%
       between the banks is about 786 x 503 um (395,800              east strip (about 212 x 890 um), about a quarter of  region utilization, east strip tracks); the lane's  of the cell area in the strip; 598 tracks for
       um2). With only the port registers and the clock              it in the strip; both are measured regions of at     global route with no overflow                       at least 574 (73620b7); global route with no
       gate in the east strip, about 379,600 um2 of cells            most 78%, and the strip's upright tracks past bank                                                       overflow at Metal3 0.35, one edge one track
       fall in the band, 96% full, which cannot be                   1 are counted against the lane ports                                                                     over at 0.40
       legalized
R13-2  The top's straps are fed only at the west and east  minor     No credit for the outline: strap widths and pitches  Sign-off's static IR drop of the top at full load   48 straps a net, 10.5% of the core height as
       die edges. At the same share of the core height               kept, so the strap count per unit of core height is  with the feed at the die edges                      in 1.2.1, 4.5 mV along the straps by estimate
       there are about 9.5% fewer straps, each carrying              kept; the TopMetal2 straps are widened or TopMetal1                                                      as in 1.2.1; sign-off's figure below
       about 10.5% more current over a run about 9.5%                is added in the spine if the top's drop nears 1.0%
       shorter, so the drop along them does not fall, and
       the spine's cells in about 20% less area raise the
       drop below TopMetal2 by about a quarter
R13-3  With a reset stage for each lane in the RTL,        minor     No reset stage in the RTL; the lanes' ``rst_n`` is   The locked testbench's reset runs, with an access   RTL of 1.2.1 as folded (``bf8b472``); tree of
       ``rst_n`` released at edge k lets ``image_router``            carried by a buffer tree from the synchroniser       in the first cycle after each reset; the flat       235 buffers in flow ``73620b7``; run results
       take a header at k+1 while a lane stage releases              placed at the centre of the spine, built in the      timing check of the reset paths                     below
       at k+1 or k+2, so for 8 to 16 ns the image port               layout, so every register leaves reset on the same
       has taken a load whose lane is still in reset, and            edge as in 1.2.1
       the locked testbench cannot gain a case for it
R13-4  With an RTL change for the reset, the outline       minor     With R13-3 the RTL of 1.3 is that of 1.2.1 as        The floorplan document's derivation of both         At 70%: lane die 899,757 um2, top 4,689,648
       goals would stand in the limits before the first              folded, with no other change, so its cell area is    outlines from the first placement; sign-off's       um2; built 907,269 and 4,718,503 um2 against
       synthesis of that RTL, with 0.5% of slack                     known and the goals stand from the start of the      goals on ``die_area_um2``                           910,000 and 4,735,000 (``73620b7``); sign-off
                                                                     release                                                                                                  below
R13-5  Four equal reset stages can be merged by synthesis  minor     No stage registers (R13-3); the tree is built by a   The floorplan check's reset branch rows, with the   Branch buffers 34.5 to 35.8 um from the pins,
       into one flop that drives all four lanes across               flow script that finds the lanes' ``rst_n`` pins by  planted case reset_branch_far; ``make               one net and one load each, synchroniser in the
       the spine, which is the net of 1.2.1 again                    query, with one branch buffer beside each, and       boundary-timing`` on ``rst_n``                      centre region (``73620b7``); the planted case
                                                                     holds its buffers from repair                                                                            fails the 1.2.1 top at 314.8 um against 40;
                                                                                                                                                                              boundary timing below
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================

The results that rest on sign-off come from the whole runs of both levels
(SIGNOFF PASS) and the project's own checks on the same build. Sign-off's static IR drop of
the top at full load is 0.318% (3.81 mV) on ``VDD`` and
0.308% (3.70 mV) on ``VSS`` (R13-2). The locked testbench's reset
runs on release 1.3 give a pass in all twelve runs at both levels, the ``core_reset``, ``ahb_reset``, ``handshake`` and ``reset_combo`` runs included, and the flat timing
check of the reset paths gives a pass in both modes at both corners (setup +0.450 ns, hold +0.068 ns at worst), with the lanes' ``rst_n`` recovery paths 3.51 ns clear (R13-3).
Sign-off's goals on the die areas give a pass at both levels, the lane at 907,269 um2 against 910,000 um2 and the top at 4,718,503 um2 against 4,735,000 um2 (R13-4).
The top's side of the lanes' ``rst_n`` in ``make boundary-timing`` is
0.98 ns against its budget of 3.0 ns (R13-5).

The review found the rest sound: the lane core of about 999 by 890 um, the
spine of about 532 um and the top of about 2568 by 1834 um at 1.40:1, the
channels of 22.68 um, and the room of about 146 um between the turned
copies for the north edge's 172 ports on Metal2 and Metal4. The image read
path, the lane clock gate's enable and the reset recovery keep their margin
at 8.0 ns.

10 Findings of the review of release 1.4
========================================

The plan of release 1.4 (the design of release 1.3 with spare cells, cures
on the control nets, and fill that meets the kit's density rules) was
reviewed against the requirements, the whole plan, the 1.3 records and
scripts, the kit's density and fill rules and sign-off's own checks, with
the spare-cell grid, the ties, the densities and the fill spacing at the
lane's edge worked through again. It found four serious faults and one
minor one. The following table lists them, with the result of each test
or run in the clean build of commit ``79e21a4`` and its own checks, as far as it
has been made.

=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Result
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================
R14-1  The lane has no TopMetal2, and the kit's deck       serious   Density is judged at the top only, on the merged     The top's sign-off with ``[decks] density =         The lane's unfilled GDS judged alone fails on
       holds global TopMetal2 density to at least 25%                filled GDS with every lane layer in place; the       true``; ``make check-density`` with the densities   Metal2 as it must (Fill and density of release
       (TM2.c) with no condition, so the lane's DRC fails            lane's DRC and LVS run on its filled GDS without     over each lane outline; planted case                1.4, section 2); the top's sign-off and
       with density on. TopMetal2 fill in the lane cannot            density; the integration notes say a lane meets      density_lane_unfilled                               density table below
       keep 3 um from the top's straps, which cross the              density only inside kfp_top
       copies at different offsets
R14-2  The floorplan check wants every sg13g2_sdf* flop    serious   Both checks find the spare groups by one query of    ``make check-floorplan`` and ``make check-scan``;   Floorplan check on the clean build of commit ``79e21a4``: 36 groups
       on a chain and the scan shift check counts every              their names and report them apart from the chains;   planted cases spare_region, spare_group,            a lane and 47 in the top, reach 87.9 um (lane)
       flop with SCD and SCE, so spare flops off the                 each region must hold a group, and each group be     spare_chain and scan_off_chain (a region emptied,   and 96.9 um (top) against 106.1 um; the scan
       chains fail both checks at both levels                        complete, fixed, tied and inside one region          a group short of a cell, a spare flop on a chain,   check passes with the chains of 1.3; the
                                                                                                                          a design flop off one)                              floorplan check fails every planted case and
                                                                                                                                                                              the scan check both chain cases
R14-3  Spare flops made dont-touch before the clock tree   serious   The spare flops' clock pins are tied low by the      Sign-off's constrained, clocks and electrical       A whole lane run before the record runs passes
       cannot be joined to it, so the tree stops or their            group's own tie cells (four sg13g2_tielo, one        checks in the whole runs of both levels; the        constrained (19 of 19), clocks and electrical
       clock pins stay on the lane clock gate, beyond the            sg13g2_tiehi), so the clock trees, clock power and   flow's constrained check                            with the clock pins tied; the record runs
       fanout limit of 8 and the slew limits                         skew of 1.3 stay; sign-off's constrained check                                                           below
                                                                     takes a tied clock pin
R14-4  The top routes at minimum spacing along each        serious   The lane's fill keeps the fill space from its own    ``make check-planted-fill-edge``; the top's DRC on  The planted Metal3 shape 0.05 um inside the
       lane's outline (about 0.21 um from the lane's                 die edge, and the top's fill the same space from     the merged filled GDS                               lane's edge fails M3Fil.c alone (0.37 um), and
       obstruction), and metal fill needs 0.42 um (3 um              each lane outline                                                                                        the same window without it is clean (Fill and
       on TopMetal1), so lane fill at its edge breaks the                                                                                                                     density of release 1.4, section 3); the top's
       top's DRC                                                                                                                                                              DRC below
R14-5  The glitch estimate covers only nets ahead of set   minor     Clocks, scan_en and test_mode are judged by their    ``make check-control-nets`` at both levels;         No net flagged at either level; four lane
       and reset pins, and the clock trees already carry             largest coupling to one neighbour against their own  planted case control_root_joined                    scan_en nets spaced (0.26 to 0.44 fall to 0.06
       the tree builder's rule on their upper levels                 capacitance, with double spacing only at 0.25 or                                                         to 0.15), no other net at 0.25 or more; the
                                                                     more; reset nets by the estimate after the global                                                        planted weak root fails at 0.70 of the supply
                                                                     route and on the final database
=====  ==================================================  ========  ===================================================  ==================================================  ==============================================

The results that rest on sign-off come from the whole record runs of both
levels on their filled GDS and the project's own checks on the same
build.

In the clean build of release 1.4 (commit ``79e21a4``) the top's whole
run passed ``drc`` on its merged filled GDS with the kit's density rules
(R14-1, R14-4), and both levels' whole runs passed ``constrained``,
``clocks`` and ``electrical`` with the spare flops' clock pins tied (R14-3).

The review found the rest sound: sign-off's equivalence drops registers
that no output, macro or loop can see, so unread spare flops pass; tied
inputs are driven and open outputs are not undriven; 28 low and 2 high
pins need five tie cells; sign-off's LVS keeps only fill that touches
metal, and overlapping poly and diffusion fill makes no device; the SRAMs
hold no plate wide enough for the slit rule; the fill shifts clock
arrivals about evenly, so it barely moves the lane's hold at its stream
inputs; and spare cells add no idle power.

11 Faults found after release 1.4
=================================

Release 1.4 had three faults at the ports of ``kfp_top``, each against a
rule of the interface reference or of AHB-Lite. The fix of the first, on
its own, would have let a cut load stop both streams (F141-4). Release
1.4.1 mends the three faults and avoids the fourth in ``rtl/top``, and is
laid out again. The following table lists them, with the result of each
test or run in sign-off's bench group of the top, on the RTL of release
1.4 (the change of ``rtl/top`` taken back in a copy of the sources) and on
that of release 1.4.1.

======  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID      Failing case                                        Severity  Fix                                                  Covered by                                          Result
======  ==================================================  ========  ===================================================  ==================================================  ==============================================
F141-1  Lanes 0 to 2 hold sector S, and the image port      serious   ``image_router`` raises ``map_pending`` from the     Run ``load_order,bin_remap,cut_load``, test         Release 1.4 fails (``cnt_data`` 14b3997e,
        takes the header of a load of sector T with mask              image header's transfer until the header has         bin_remap (bin headers 1 to 40 edges after the      expected 192a14e5, for pair 0 of case
        0xD at edge c. A bin header for S taken at c+1 to             changed the lane map, and ``lor_intake`` judges no   header of another sector's load or of a new copy,   first_row, and the load into lanes 0, 2 and 3
        c+3 is judged on the lane map from before the                 bin header while it is high. ``STATUS.LOR_WAIT`` is  case first_row); ``make                             still waits 3,000 cycles after the counts with
        image header, so the bin opens on lanes 0 to 2 and            high while the bin header is held                    check-planted-interface-14``                        the bin open). Release 1.4.1 passes
        its pairs are traced on a mix of S and T. With
        lane 0 holding S and a new copy loaded into lane
        1, such a bin opens on lane 0 with the old copy
F141-2  CTRL is 0x2, and ``hresetn`` is released between    serious   The bus side's reset state BUS_START takes address   Run ``ahb_reset,ahb_start``, test ahb_start         Release 1.4 fails in 78 of 78 trials (a write
        ``hclk`` edges E0 and E1. A master on a bus with              phases, and ``start_phase``, cleared by the          (release at each 0.5 ns of an ``hclk`` period, a    of RSQRT[1] with the release 0.5 ns after an
        other slaves drives a write of RSQRT[i] from E1,              ``hresetn`` pin, keeps one sampled before the        write and a read, multi-slave bus); ``make          edge ended OKAY, and RSQRT[1] reads fe83, not
        sampled at E2 with ``hready`` high. The bus side              synchronised release. The first edge after that      check-planted-interface-14``                        017c). Release 1.4.1 passes
        is still held by its reset synchroniser at E2 and             release starts its data phase, which the low
        misses the address phase. It then raises                      ``hreadyout`` has held. The top's sign-off
        ``hreadyout`` and ends the transfer OKAY, with                configuration lists the pin's path to
        RSQRT[i] unchanged (a read of CTRL in the same                ``start_phase`` with its reason
        place returns 0)
F141-3  CTRL.TABLES_VALID is 1, and a table access is       serious   ``response_error`` is a holding register with no     Run ``handshake,refused_reset``, test               Release 1.4 fails in 61 of 800 trials
        refused. ``rst_n`` asserted in the ``hclk`` cycle             reset, loaded with the acknowledge as                refused_reset (``rst_n`` at each ns over 200 ns of  (``rst_n`` 60.5 ns after the address phase of
        in which the bus side takes the synchronised                  ``response_data`` is, so a core reset never changes  a refused write or read of RESPONSE[i] or           a write of 0x10f0 ended OKAY, not ERROR).
        acknowledge clears ``response_error`` while the               it under the bus side. The crossing reason in the    RSQRT[i], 800 trials); ``make                       Release 1.4.1 passes
        bus side reads it. The access ends OKAY with the              top's sign-off configuration states this             check-planted-interface-14``
        entry unchanged (a refused read returns 0), or the
        bus side gives a one-cycle ERROR, or an OKAY that
        leaves it in BUS_ERROR_FIRST so that it misses the
        next transfer
F141-4  With the fix of F141-1 alone, a bin of S is open    serious   A word held ahead of a new header, in a load that    Run ``load_order,bin_remap,cut_load``, test         Found by working the case through the fix.
        on lane 0 when the host, breaking host rule 4,                still waits for its lanes, is dropped at once        cut_load (the next bin header 0 to 7 cycles behind  Releases 1.4 and 1.4.1 pass. The copy of 1.4.1
        sends a load into lane 0 that a new header cuts               (``drop_cut``), because the header cuts the load.    the cut); ``make check-planted-cut-load``           without ``drop_cut`` hangs (no count for
        after one word. The word waits in the port's queue            The cut load sets ERROR.IMG_FRAME as any other                                                           30,000 cycles with 12 counts pending)
        for lane 0, the header behind it keeps
        ``map_pending`` high, and the next bin header,
        which would close the bin, waits for the map, so
        neither stream moves
======  ==================================================  ========  ===================================================  ==================================================  ==============================================

On the RTL of release 1.4 the bench group fails exactly the three runs that
hold ``bin_remap``, ``ahb_start`` and ``refused_reset``, and passes the
other nine. On that of release 1.4.1, in the top's whole sign-off run of
the clean build of commit ``513fad5``, all twelve runs pass, with the
workload at 16.352 M segments/s, rotating bins at 14.499 M segments/s and
one pair in 86 cycles, as in release 1.4. Sign-off's mutant check of the
top leaves the same two survivors as in release 1.4,
``u_ahb_regs.u_request_sync.stage1`` and ``u_lane2.u_mac.p_valid``
without their resets (section 8), and its coverage check passes. ``make
check-planted`` runs both planted checks named in the table.

12 A fault that the tests of release 1.4.1 let pass
===================================================

A one-line fault in ``siddon_setup`` passed every test of release 1.4.1,
since no case held a sub-ray long enough to show it at the ports. The RTL
is right and unchanged; the test is new. The table gives the fault, the
test and its result on the RTL and on a copy of the sources with the fault
planted.

======  ==================================================  ========  ===================================================  ==================================================  ==============================================
ID      Failing case                                        Severity  Fix                                                  Covered by                                          Result
======  ==================================================  ========  ===================================================  ==================================================  ==============================================
T141-1  The setup forms L2 from the square of the 18-bit    serious   None in the RTL. The case ``far`` (specification,    Run ``directed``, case far; ``make                  The planted copy fails at the first count of
        extent sum, split at bit 17. A setup that                     section 8.6) holds 24 pairs whose crystals lie       check-planted-setup-square``                        far (``cnt_data`` 06477a5b, expected
        subtracts the upper term, used only when the                  toward opposite corners of the position range, so                                                        0a1a048b). The RTL passes
        three extents sum to 2^17 or more, gives a wrong              each sub-ray's extents sum to 138,519 to 169,534
        length and so wrong counts for such sub-rays.
        The host may send them (host rule 7), but the
        sub-rays of the earlier cases sum to 25,920 at
        most
======  ==================================================  ========  ===================================================  ==================================================  ==============================================
