===========================
kakapo-fp design review
===========================

The plan was reviewed before design work by reading and arithmetic, against
the requirements, in ordinary operation, at limits, errors and mode changes,
and against the budgets. A second review of the plan later added five cases.
Each finding below has its failing case, its severity, the fix in the design,
and the test or run that covers it. The last column says whether that test or
run has been made, and with what result, at the commit given in the README's
results table.

1 Findings of the first review
==============================

The following table lists the findings of the first review.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
DR-01  Bins bound to one lane leave three lanes idle,      serious   Load mask puts a sector in several lanes, record     Bench runs workload (sector in four lanes) and      see 3
       3.7 M segments/s against 14.7                                 queue per lane, dispatch to any lane of the bin      rotate (one-pair bins over four sectors)
                                                                     with room, collect restores LOR order
DR-02  Merge joins queue heads only: axis-parallel         serious   Each tracer folds crossings of one word into one     Bench run directed, case axis, cycles per segment   see 3
       sub-rays in four words give 64 reads a segment                record, the merge joins heads by word
DR-03  A sub-ray that misses the sector never ends its     serious   Setup flags empty sub-rays, the tracer emits an end  Bench run directed, case misses, with a watchdog    see 3
       segment, so the lane and collect hang                         marker only, the MAC counts every segment            and one count per pair
DR-04  Entry voxel from an approximate reciprocal gives a  serious   Rough entry from 1/P, then exact correction against  Model test against a double-precision trace, and    see 3
       negative first length or an index of -1 or 16                 both bounding planes, clamped to 0 to 15             bench run directed, case planes
DR-05  One square root per segment weights deep sub-rays   serious   One reciprocal square-root seed per sub-ray gives    Model test against a double-precision trace,        see 3
       6% wrong                                                      1/P and L/P                                          sub-ray by sub-ray
DR-06  rst_n alone with an AHB read pending: every later   serious   Each side waits for the other's synchronised         Bench run reset handshake (rst_n start swept in     see 3
       read returns the previous one                                 handshake to be idle; minimum reset length 80 ns     1 ns steps over 40 ns, W1C register)
DR-07  hresetn alone with a table write in flight writes   serious   Holding registers without reset, changed only when   Bench run AHB reset (hresetn swept 0 to 40 ns,      see 3
       entry 0 of both copies with zero                              a transfer starts; wait for idle acknowledge         both copies read back)
DR-08  rst_n during a sector load leaves the router        serious   img_first marks the header, the router drops beats   Bench run core reset (words 0, 1, 500, 1023)        see 3
       misframed                                                     until it, LOR beats carry a header flag
DR-09  A load inside an open bin overwrites a sector the   serious   Load waits until no open or queued bin maps to the   Bench run load ordering (load started in each       see 3
       bin still needs                                               lane; the lane reads as loading from the header      cycle of a gap inside a bin)
DR-10  Scan shift through reset synchronisers clears the   serious   Reset synchroniser wrappers pass the raw pin in      Scan shift simulation through every chain           not built (scan
       chains                                                        test mode                                                                                                stitching is later)
DR-11  Lane clock gate behind its own port register loses  serious   Gate enable from the raw valid ports and the lane's  Bench runs idle and load ordering (single beats     see 3
       a record                                                      busy state, timed against the gate's early clock     after long gaps); gate-level simulation later
DR-12  The spine's north half is over-full                 serious   Spine budgeted by region, siddon_setup and the       Per-region utilization after global placement       see 3
                                                                     256x16 south of the centre line
DR-13  The lane's east strip is over-full                  serious   Tracers, queue, merge and MAC in the band between    Per-region utilization and the lane's global-route  see 3
                                                                     the banks; only port registers in the strip          overflow
DR-14  Neither level reaches 52% utilization               serious   Lane about 1075 x 875 um, top about 2520 x 1795 um,  Floorplan check on both levels' placed DEF          see 3
                                                                     copies turned 90 degrees
DR-15  North lanes' ports face the copies across a         serious   Ports packed into 150 um next to the channel,        Global route of the top floorplan with the lane     not built (global
       narrow sliver                                                 copies turned and kept clear, hard blockages         abstracts, no overflow around the copies            routing is later)
=====  ==================================================  ========  ===================================================  ==================================================  ===================

2 Cases of the second review
============================

The second review worked cases through the plan without running anything.
All five held for the plan, and each is fixed in the specification. The
following table lists them.

=====  ==================================================  ========  ===================================================  ==================================================  ===================
ID     Failing case                                        Severity  Fix                                                  Covered by                                          Status
=====  ==================================================  ========  ===================================================  ==================================================  ===================
R2-1   One 64-bit beat cannot hold both crystals' full     serious   A pair is two beats, each with a full-precision      Model and bench cases with crystals facing x and    see 3
       positions and face axes, so depth offsets move                position, angle bin and face axis and sign;          y, nonzero depth and face offsets
       samples along the wrong axis                                  subray_gen rotates the offsets
R2-2   A load overwrites a sector whose beats are still    serious   Per-lane count of pairs taken but not dispatched;    Bench run load ordering (load arriving while the    see 3
       between intake and dispatch                                   a load waits until it is zero                        last beats of a bin are in the pipeline)
R2-3   An updated copy of the open bin's sector can never  serious   Close header that ends the open bin, names no        Bench run load ordering (close header, update, then  see 3
       load, or the bin uses the old image                           sector and never waits; host order stated            the next bin)
R2-4   A core reset during an AHB access hangs the bus     serious   Core reset synchronised into hclk ends the access    Bench run reset handshake                           see 3
                                                                     with ERROR; clk side request synchroniser resets
                                                                     busy
R2-5   A core reset during a table access can corrupt a    serious   rst_n clears CTRL.TABLES_VALID and crystal beats     Bench run core reset (TABLES_VALID reads 0 and      see 3
       table entry that nothing then marks                           wait until the host reloads and sets it              beats wait)
=====  ==================================================  ========  ===================================================  ==================================================  ===================

3 Status of the tests and runs
==============================

This section is filled from the runs recorded in the run log.
