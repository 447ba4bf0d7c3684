=============================
kakapo-fp block specification
=============================

Revision 1.4.1, for release 1.4.1 of the block.

kakapo-fp is the multi-ray detector-response forward projector of a
preclinical PET reconstruction accelerator. For each crystal pair it traces
``NSUB`` sub-rays through one 16x16x16 image sector and returns the expected
count, the sum of voxel values weighted by each sub-ray's intersection length
and its detector-response weight. It is built on IHP SG13G2 as the top
``kfp_top`` and the lane partition ``kfp_lane``, placed four times, with
eleven SRAM macros, and runs at 125 MHz (8.0 ns) at the slow corner
(1.08 V, 125 C). ``NSUB`` is 3, as section 6 derives. The ports, registers and stream formats are
given in the interface reference.

Release 1.3 has the function, ports and timing of release 1.2.1 in smaller
outlines, placed at 70% standard-cell utilization (section 6). Its RTL,
reference model and testbench are those of release 1.2.1, with
``ERROR.SAMPLE_INSIDE`` part of the sources. Release 1.4 is the design of
release 1.3 as a tape-out database: spare groups for later metal-only
changes, cures on the clock, reset and test nets whose coupling could
flip them, and fill that meets the kit's density rules at the top. It
changes no RTL, reference model, testbench, outline or budget. Release
1.4.1 is release 1.4 with three faults at the ports of ``kfp_top`` mended
in ``rtl/top`` (design review, section 11), laid out again with the pins,
outline, ports and port budgets of release 1.4, and the integration notes
give its layout for the chip. Its testbench gains a test for each fault
and one for a further change that the mend of the first fault needed
(section 8).

1 Data flow
===========

A crystal pair enters on the north edge as two LOR beats. ``lor_intake``
registers each beat, judges it while the source holds it (a beat that must
wait stays at the port with ``lor_ready`` low), decodes headers, keeps the open bin and its
lanes, and forms one pair from two crystal beats. ``response_lookup`` reads
both response copies once for each sub-ray, copy A for crystal 1 and copy B
for crystal 2. ``subray_gen`` forms the two sample points of each sub-ray and
the product of their weights. ``siddon_setup`` turns each sub-ray into a
tracer record with one read of the reciprocal table. ``dispatch`` sends the
three records of a segment to a lane of the bin that has room, and records the
lane order. Each lane traces, merges, reads its image and accumulates one
count for the segment. ``collect`` takes counts from the lanes in LOR order
and drives the count port on the south edge. ``image_router`` takes sector
loads from the east edge and writes them to the lanes of their mask. From
the transfer of an image header until it has changed the lane map,
``image_router`` raises ``map_pending``, and ``lor_intake`` judges no bin
header while it is high, so a bin header always sees the map that an
earlier image header leaves.
``ahb_regs`` holds the registers and the table load path on ``hclk`` and
crosses to ``clk``.

``response_lookup`` and ``subray_gen`` carry one sub-ray per cycle.
``siddon_setup`` shares each multiplier between two operations and takes one
sub-ray every two cycles, so a pair of three sub-rays occupies it for six
cycles. Four lanes at about 30 cycles a segment need one segment every seven
to eight cycles.

1.1 Units of the top
--------------------

The following table lists the top's units.

===============  ==========================================================
Unit             Contents
===============  ==========================================================
lor_intake       input register, header decode, bin state, pair register, lane map
response_lookup  two 512x32 response copies and their read registers
subray_gen       sample points and weight product for each sub-ray, sample point check
siddon_setup     entry, crossings, increments, exit and weight factor, 256x16
dispatch         record FIFO, lane choice, lane order FIFO
image_router     load header decode, framing, fan-out to the lanes
collect          per-lane count queues, reordering, count FIFO and register
ahb_regs         AHB-Lite slave, registers, handshake to clk, table access
===============  ==========================================================

1.2 Units of the lane
---------------------

The following table lists the lane's units.

===============  ==========================================================
Unit             Contents
===============  ==========================================================
lane_ports       port registers and the lane clock gate
record_queue     one waiting record per tracer, the tracer keeps its own copy
tracer (x3)      Siddon step, length weighting, word folding, output queue
merge            joins records of one image word, sums weights per voxel
image_memory     two 512x64 banks, read capture, bank mux, image-word register
mac              four 16x16 products, segment accumulation, count queue
===============  ==========================================================

1.3 Throughput and latency
--------------------------

The following table gives the block's throughput and latency at the 8.0 ns
clock, as the testbench measured them in sign-off's bench runs of the top at
commit ``3e2bd69``. The sustained workload is 512 pairs of the testbench
geometry (section 4.7) whose crystal centre lines cross one sector, which
all four lanes hold, sent back to back in four bins of 128 pairs, with the
count port ready in a random 95% of cycles. Its segments need 29.5 merged
reads each on average (the model's count, section 4.6), and the throughput
falls about in proportion as they need more. Latency counts ``clk`` cycles
from the transfer of a lone pair's first crystal beat to the transfer of its
count. The RTL was not changed for the faster clock, so the latency in
cycles is that of release 1.0. Releases 1.3 and 1.4 change no RTL of release
1.2.1. The figures of sign-off's bench runs on release 1.3 are 16.352 M
segments/s on the workload, 14.499 M segments/s on rotating bins and 86
cycles for one pair, as in release 1.2.1. Release 1.4.1 changes the
AHB-Lite side and the handling of bin headers and cut loads behind image
headers, and sign-off's bench runs on its RTL give the same three figures.

==============================  ===========================  ====================
Figure                          Goal                         Measured
==============================  ===========================  ====================
throughput, sustained workload  at least 15.6 M segments/s   16.35 M segments/s
latency, one pair               none                         86 cycles
==============================  ===========================  ====================

The throughput goal is the 14.7 M segments/s of release 1.0 at 117.6 MHz
scaled by 8.5/8.0.

2 Memories
==========

Every macro sits behind a wrapper that ties the BIST inputs low and
``A_DLY`` high. The macros' clock-to-output time at the slow corner is 6.4 to
6.6 ns (5.0 ns for the 256x16), so every macro output is registered with no
logic in front of the register. The following table lists the macros.

=====================  ================================  =====  ===========================
Instance               Macro                             Count  Use
=====================  ================================  =====  ===========================
lane bank 0 and 1      RM_IHPSG13_1P_512x64_c2_bm_bist   8      image sector, bank = word address bit 9
response copy A and B  RM_IHPSG13_1P_512x32_c2_bm_bist   2      crystal response table
reciprocal table       RM_IHPSG13_1P_256x16_c2_bm_bist   1      reciprocal square-root seeds
=====================  ================================  =====  ===========================

The 1024x64 shape of earlier kit releases is withdrawn and is not used.

2.1 Image read
--------------

The merged address register drives the selected bank's ``A_MEN`` and both
banks' ``A_ADDR`` (cycle 1). Each bank's ``A_DOUT`` is captured by 64
registers along its pin edge (cycle 2). The bank mux feeds the image-word
register (cycle 3). Merged voxel address to registered image word is
therefore three cycles, bank select included. The bank that is not selected
is never read. An assertion in the lane checks the latency.

3 Clocks, resets and modes
==========================

The following table lists the clocks and modes.

=======  ==========  =====================================================
Name     Period      Use
=======  ==========  =====================================================
clk      8.0 ns      core, lanes and macros
hclk     20 ns       AHB-Lite side of ahb_regs, asynchronous to clk
func     -           test_mode = 0, scan_en = 0
shift    40 ns       scan shift at 25 MHz on clk and hclk, test_mode = 1, scan_en = 1
=======  ==========  =====================================================

Release 1.0 ran ``clk`` at 117.6 MHz (8.5 ns). The top's port budgets stay
in nanoseconds from that release, and the lane's budgets are derived again
at 8.0 ns from the routed design. Both are given in the timing constraints,
sections 2 and 3.

Crossings between the domains use two-register synchronisers and a four-phase
request and acknowledge handshake for each register or table access. The
reset synchroniser of each domain passes the raw reset pin when
``test_mode`` is 1. The core reset is also synchronised into ``hclk`` (with
asynchronous assertion), so the AHB side can end an access that the core
reset has aborted. One register of the bus side, ``start_phase``, is
cleared by the ``hresetn`` pin itself instead of the synchronised reset.
It keeps an address phase for this slave that is sampled between the
release of the pin and that of the bus side, which then starts that
transfer (interface reference, section 5). The core side's response
registers, ``response_data`` and ``response_error``, have no reset, so a
core reset never changes them while the bus side reads them.

The synchronised core reset leaves ``u_core_reset_sync`` through its test
bypass select and reaches the ``rst_n`` ports of the four lanes and the
top's own loads (1,595 in release 1.3). In release 1.3 this net is
distributed by a buffer tree that is built in the layout, with no change to
the RTL. The synchroniser sits at the centre of the spine beside the four
lane port groups, each lane gets a branch of its own that ends beside its
``rst_n`` port, and the spine's loads hang on branches of at most eight
(floorplan document, section 2.4). From release 1.4 each lane branch has a
driver of its own beside the root, and the spine's leaf groups span at most
100 um, so that no net of the tree is long and weakly driven enough for its
neighbours to move it. The tree adds only buffer delay, which the recovery
and removal checks of every register hold within the same ``clk`` cycle, so
every register of the block leaves reset on the same ``clk`` edge as in
release 1.2.1. The ports take their first transfer after a reset as the
interface reference, sections 1 and 5, give it, and no port accepts a
transfer while a lane is still in reset.

Every register is a scan register. Chains stay within one clock domain and
are stitched by location. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on ``scan_en``. Each lane gates its whole clock
with one gate beside its clock port. The gate's enable is formed from the raw
``ray_valid`` and ``img_valid`` ports and the lane's own busy and
count-pending state, so a valid that arrives while the clock is off opens the
gate for the edge that takes it. This enable is the one lane input that is
not registered first. The top gates its LOR pipeline from ``lor_valid`` and
its busy state, the image router from ``img_valid`` and its busy state, and
the core side of ``ahb_regs`` from the synchronised request, its own busy
state and the four ERROR events. Each event is a one-cycle register in the
unit that detects it, and it opens the gate for the edge that sets its
ERROR bit, so a bit is set even while no AHB access is in flight.

A lane's clock runs while the lane holds work and stops once it is idle.
While ``ray_valid`` and ``img_valid`` are low and every segment that the
lane has taken has had its count taken, the lane clock gives one edge after
the ``clk`` edge of the lane's last port transfer and none after that until
a valid rises. That edge writes the last image word from the port register
into its bank, or retires the last count, so every image word taken at one
edge is written into its bank at the next. After ``rst_n`` rises at the
lane, its clock gives two edges, the first setting ``ray_ready`` and the
second ``img_ready``, and then stops. The idle power limit rests on this
rule.

A core reset that falls while the LOR port, the image port and the table
path are idle stops ``lor_clk`` for its whole length, because every term of
the LOR gate's enable is then an idle port or a register that the reset
clears. A register on ``lor_clk`` then sees no edge from the assertion until
the first beat, load or table access after the release, so every such
register has an asynchronous reset. The lane clocks run through a core
reset, because each image memory's ready register is low in reset, so a lane
is clocked at least ten times in a reset of minimum length. An assertion
that looks back across cycles is sampled on the free-running ``clk`` of its
level and disabled by the core reset, because the simulator would otherwise
carry an attempt begun before a reset across a stopped gated clock.

4 Arithmetic
============

All quantities below are integers. ``>>`` is an arithmetic shift right
(floor), and ``a : b`` is concatenation.

4.1 Positions and sample points
-------------------------------

Positions are signed 16-bit integers in units of 1/32 voxel in the image
frame. The sample point of sub-ray ``j`` on crystal ``c`` is

``p = pos + 2*depth*n + fu*u + fv*v``

where ``depth``, ``fu`` and ``fv`` come from the response entry at
``{angle, j}``, ``n`` is the unit vector of the face axis, negated when the
face sign is 1, and ``u`` and ``v`` are the unit vectors of the other two
axes in the order x, y, z. Each coordinate of ``p`` is then taken relative to
the bin's sector: ``a = p - 512*s`` for the sector index ``s`` on that axis.
``a`` is an 18-bit signed value. Crystal 1 gives ``a``, crystal 2 gives
``b``, and the sub-ray is the line through both. ``d = b - a`` is 18-bit
signed. Sums are formed at full width and never wrap. Because the host keeps
every sample point within the 16-bit position range, ``a``, ``b`` and ``d``
always fit their widths.

A sample point lies inside the sector when each of its three coordinates is
0 to 511, the half-open cube that the sector's voxels tile, which is when
bits 17:9 of each 18-bit coordinate are zero. The host keeps every sample
point outside the sector (interface reference, host rule 7), since the
tracer starts at the entry plane and a sub-ray that starts inside the
sector is traced from a negative entry value. ``subray_gen`` checks ``a``
and ``b`` as it passes each sub-ray to ``siddon_setup``, and a sub-ray with
either point inside sets ``ERROR.SAMPLE_INSIDE``. The sub-ray is traced and
counted exactly as any other, so counts, throughput and latency do not
depend on the check.

4.2 Response table
------------------

Each entry is 32 bits: ``[7:0]`` depth (unsigned, 1/16 voxel), ``[15:8]``
face offset ``fu`` (signed, 1/32 voxel), ``[23:16]`` face offset ``fv``
(signed, 1/32 voxel), ``[31:24]`` weight (unsigned, 1/256). Entry
``{angle[5:0], j[2:0]}`` serves sample ``j`` of a crystal in angle bin
``angle``. The sub-ray weight is ``w12 = wA * wB``, 16 bits, with ``wA``
from copy A (crystal 1) and ``wB`` from copy B (crystal 2). Sub-ray ``j``
runs from 0 to ``NSUB - 1``, so entries with ``j`` of ``NSUB`` or more are
never read.

4.3 Number format and reciprocal square root
--------------------------------------------

A float is a pair ``(m, e)`` of a 16-bit mantissa and a signed exponent with
value ``m * 2^e``, where ``m`` is 0 or lies in ``[2^15, 2^16)``.

* ``F(n)`` for an integer ``n >= 0``: with ``k`` the bit length of ``n``,
  ``(n >> (k-16), k-16)`` if ``k >= 16``, else ``(n << (16-k), k-16)``;
  ``F(0) = (0, 0)``.
* ``M(a, b)``: ``p = a.m * b.m``; if ``p >= 2^31`` then
  ``(p >> 16, a.e + b.e + 16)``, else ``(p >> 15, a.e + b.e + 15)``; 0 if
  either is 0.

``F`` takes an operand of any width, so ``F(L2)`` normalises 36 bits,
``F(|Sin|)`` up to 52 bits and ``F(y1)`` up to 17 bits. Zero is always
``(0, 0)``. Both operations truncate.

The seed of ``1/sqrt(X)`` for ``X = (m, e)``: let ``E = e + 15``. If ``E`` is
odd, ``odd = 1``, ``f = 2*m`` and ``H = (E-1)/2``, else ``odd = 0``,
``f = m`` and ``H = E/2``, so that ``X = (f / 2^15) * 2^(2H)``. The table
index is ``{odd, m[14:8]}`` and the seed is ``y0 = RSQRT[index]``. Entry
``{odd, k}`` of the reciprocal table holds
``min(65535, round(65536 / sqrt(g)))`` with
``g = (1 + odd) * (1 + (k + 0.5) / 128)``. One Newton-Raphson step follows:

``q = (y0 * y0) >> 16``, ``t = (3 * 2^16 - ((f * q) >> 15))`` clamped at 0,
``y1 = (y0 * t) >> 17``, and ``R = F(y1)`` with its exponent lowered by
``16 + H``.

``E`` is negative for most operands. ``odd`` is bit 0 of ``E`` in two's
complement and ``H = E >> 1``, which gives both cases above. Table entries
are rounded half up (no entry falls on a half). ``y1`` can reach ``2^16``
when ``f`` is exactly ``2^15``, and ``F`` then returns ``(2^15, 1)``. The
relative error of ``R`` against ``1/sqrt(X)`` stays below ``1.2 * 2^-15``
over 100,000 random operands.

4.4 Siddon setup
----------------

Each axis ``A`` of x, y and z is handled alike.

1. Mirror: ``mA = (dA < 0)``. In the mirrored frame ``a'A = 512 - aA`` when
   ``mA``, else ``aA``, and ``eA = |dA|`` (17 bits). Axis ``A`` is active when
   ``eA != 0``, and ``eA`` counts as 1 in the products below when it is
   inactive. An inactive axis is never mirrored.
2. Increments: ``Dx = ey*ez``, ``Dy = ex*ez``, ``Dz = ex*ey`` (34 bits).
3. Plane crossings: ``SA(k) = (32*k - a'A) * DA``, signed 53 bits.
   ``S0A = SA(0)`` and ``S16A = SA(16)``.
4. Entry and exit: ``Sin`` is the largest ``S0A`` over active axes and
   ``Sout`` the smallest ``S16A``. An inactive axis with ``a'A`` outside
   ``[0, 512)``, or no active axis, or ``Sin >= Sout``, makes the sub-ray
   empty. The comparisons are signed, at full width.
5. Length over P: ``P = M(F(Dx), F(ex))``, ``L2 = dx^2 + dy^2 + dz^2``
   (36 bits), ``X = M(M(P, P), F(L2))``, ``R`` the reciprocal square root of
   ``X`` (4.3), ``LP = M(R, F(L2))`` (the length over ``P``) and
   ``IP = M(M(LP, R), P)`` (``1/P``).
6. Tracer scale: ``sh = -LP.e - 24``. ``T(v)`` of a signed value ``v`` is
   ``v >> sh`` (or ``v << -sh`` when ``sh < 0``) clamped to
   ``[0, 2^20 - 1]``. One voxel of length is then between ``2^13`` and
   ``2^14`` tracer units.
7. Rough entry voxel: ``TI = M(F(|Sin|), IP)`` carries the sign of ``Sin``.
   ``U = M(TI, F(eA))`` is turned into an integer by truncating its magnitude
   (shift by its exponent) and clamped to ``+-(2^20 - 1)``, with the sign of
   ``TI``. ``iA = (a'A + U) >> 5`` clamped to 0 to 15. An inactive axis takes
   ``iA = a'A >> 5``. The magnitude is ``U.m >> -U.e`` when ``U.e`` is
   negative, else ``U.m << U.e`` before the clamp. ``Sin`` is negative only
   when a sample point lies inside the sector, which the host avoids, but
   the sign is kept.
8. Exact correction, for active axes: if ``SA(iA) > Sin`` then ``iA`` drops by
   one, else if ``SA(iA + 1) <= Sin`` it rises by one, and it is clamped to 0
   to 15 again. Each comparison uses the full 53-bit ``SA`` of the index in
   hand, and the step is taken once.
9. Record: ``nA = T(SA(iA + 1) - Sin)`` and ``dA = T(32 * DA)`` for active
   axes, ``2^20 - 1`` for both on inactive axes. ``tout = T(Sout - Sin)``.
   ``wf = (LP.m * w12) >> 16``. An empty sub-ray sets ``empty`` and zero in
   every other field, the mirror bits included. The formulas hold for an
   entry voxel of 15 as well, where ``SA(16) - Sin`` is at least the exit
   value.

The rough voxel of step 7 is within one of the true entry voxel for every
geometry that the host obligations allow, so step 8 makes it exact. The true
entry voxel on an active axis is ``floor((floor(Sin / DA) + a'A) / 32)``,
clamped to 0 to 15. The model checks both on every sub-ray that it computes.

4.5 Tracer
----------

The tracer holds the current value ``t`` (starting at 0), the next crossings
``nx``, ``ny``, ``nz``, their increments, ``tout`` and the voxel ``(ix, iy,
iz)``. Each cycle it emits one crossing:

1. ``m`` is the smallest of ``nx``, ``ny`` and ``nz``, and axis ``A`` the
   first of x, y and z that holds it.
2. If ``m >= tout``, or ``iA`` is 15, the crossing is the last one, with
   length ``tout - t``.
3. Otherwise its length is ``m - t``, ``iA`` rises by one, ``nA`` rises by
   ``dA`` (clamped to ``2^20 - 1``), and ``t`` becomes ``m``.

The crossing's voxel is the one held before the step. Its image voxel is
``15 - iA`` on mirrored axes, else ``iA``. Its weight is
``q = (length * wf) >> 17``, at most 14 bits. The tracer folds the weights
of consecutive crossings in one image word ``{z, y, x[3:2]}`` into one record
of four per-voxel weights, and ends each sub-ray with an end marker. An empty
sub-ray gives the end marker alone.

A crossing of zero length (a sub-ray through an edge or a corner, or equal
next values) is emitted and folded like any other, with ``q = 0``. A record
holds one run of consecutive crossings in one word, so a sub-ray never names
a word twice.

4.6 Merge and count
-------------------

The merge joins records of the open segment that name one word into one read
and sums their weights per voxel (16 bits). The MAC adds the four products of
voxel value and summed weight to a 36-bit accumulator, which starts at 0 for
each segment. The count is the accumulator's bits 35 to 4. Because the sums
are exact, the count equals ``(sum of q * v) >> 4`` over every crossing of
every sub-ray, whichever reads the merge forms.

``q`` approximates ``2^12`` times the length in voxels times ``w12 / 2^16``,
so one count unit is ``2^-8`` of voxel value times weight times length in
voxels.

The model counts one read for each distinct word among a segment's records,
which is the fewest reads that the merge can form. A segment of three
sub-rays parallel to x in three different rows of the sector then needs 12
reads.

4.7 Error against an exact trace
--------------------------------

The reference model also traces each sub-ray in double precision, as the
line through the same two sample points clipped to the sector. Every length
of both traces is nonnegative, and each sub-ray's lengths sum to its chord
through the sector. Over the pairs measured below, the count stays within
0.05% of the exact weighted sum plus ``1 + (sum of v) / 16``, where the sum
runs over the voxel values of the pair's crossings, and the model's tests
hold every pair to that bound. The second term allows one unit of ``q`` for
each crossing and one unit for the count, and it dominates for short chords.

This bound is the figure measured on the geometry, weights and random images
stated below, not a limit that every legal pair keeps. Where a line passes
close to a voxel edge or corner, the specified trace can count up to about
0.002 voxel of length in a voxel next to the one that the exact line
crosses, and a crossing of under one voxel can lose more than one unit of
``q`` to truncation. A count can therefore exceed the bound, many times over
where neighbouring voxel values differ widely. The design's counts equal the
arithmetic of sections 4.3 to 4.6 bit for bit.

The following table gives the figures measured by the model's tests. The
geometry is that of the testbench's cases: flat panels facing x and y,
24 voxels outside a 256-voxel image, crystals 3.5 voxels wide, samples 2 to
7.5 voxels deep (6 voxels more in the deep set), response weights 128 to
255, sectors drawn over the whole image and random 16-bit images.

=================================  ==========================  ======================
Figure                             Sample                      Measured
=================================  ==========================  ======================
count error, share of the bound    19,884 random pairs         at most 84%
crossing length against exact      13,697 sub-rays             at most 0.0018 voxel
chord against exact                13,697 sub-rays             at most 0.0013 voxel
rough entry voxel off by one       13,697 sub-rays             79, never off by two
=================================  ==========================  ======================

The sub-rays are those of 3,000 random pairs, 96 pairs whose entry lies
within ``2^-12`` voxel of a plane (each axis, each side, inner and face
planes) and 500 pairs of deep samples. Within one deep pair the sub-ray
lengths differ by up to 3.1%, which a single length per segment would miss.

5 Unit interfaces of the top
============================

Units of the LOR pipeline pass work with valid and ready. A unit may hold
its own stages while its ``ready`` input is low, and it reports ``busy``
while any of its stages holds a pair or a sub-ray. The following table lists
the signals between the units. Crystal fields are bits 56:0 of the crystal
beats.

==================================  ======  =============================================
Signal                              Width   Meaning
==================================  ======  =============================================
pair_valid, pair_ready              1       lor_intake to response_lookup
pair_crystal1, pair_crystal2        57      crystal beats 1 and 2
pair_sector                         12      sector of the bin
pair_lanes                          4       lanes of the bin
sample_valid, sample_ready          1       response_lookup to subray_gen, one per sub-ray
sample_crystal1, sample_crystal2    57      crystal beats
sample_entry_a, sample_entry_b      32      response entries from copy A and copy B
sample_index                        3       sub-ray index j
sample_sector, sample_lanes         12, 4   as above
sample_last                         1       last sub-ray of the pair
ray_point_valid, ray_point_ready    1       subray_gen to siddon_setup
ray_point_a, ray_point_b            54      sample points (4.1), ``{z, y, x}``, 18-bit signed each
ray_point_weight                    16      ``w12``
ray_point_lanes                     4       lanes of the bin
ray_point_last                      1       last sub-ray of the pair
error_sample_inside                 1       subray_gen to ahb_regs, one cycle for each sub-ray passed on with a point inside the sector
record_valid, record_ready          1       siddon_setup to dispatch
record_data                         172     sub-ray record (interface reference, 3.4)
record_lanes                        4       lanes of the bin
record_last                         1       last sub-ray of the segment
==================================  ======  =============================================

The response and reciprocal tables are also reached by ``ahb_regs`` through a
table port on ``response_lookup`` and on ``siddon_setup``: ``table_enable``
(one cycle), ``table_write``, ``table_addr``, ``table_wdata`` and
``table_rdata``, which holds the read word from the second cycle after
``table_enable`` until the next access. ``ahb_regs`` uses the port only while
``CTRL.TABLES_VALID`` is 0 and both units report ``busy`` low, so a table
access never meets a pipeline read.

6 Sizing
========

The number of sub-rays per pair, ``NSUB``, is the sizing parameter. It is
accepted from 3 to 5 and is set to the value whose total of four lanes and
the top's own cells comes nearest 81,000. The cells were counted at the first
synthesis of the full RTL (slow corner, registers kept by name, before scan
and placement). The following table gives the counts.

=====  ===========  ================  ==============  ==============================
NSUB   Lane cells   Top's own cells   Total           Source
=====  ===========  ================  ==============  ==============================
3      25,734       about 69,500      about 172,400   lane synthesized, top as at 4
4      32,024       69,513            197,609         both synthesized
5      38,432       about 69,500      about 223,200   lane synthesized, top as at 4
=====  ===========  ================  ==============  ==============================

``NSUB`` is therefore 3. Every total lies far above the 81,000 of the plan,
because the plan counted about five multipliers for ``siddon_setup`` where
the exact setup of section 4.4 needs 24 at one sub-ray per cycle, and because
a lane's four 16x16 products, four tracer products and two segments of
172-bit records cost about twice the planned 17,000 cells. The design review
records this as a budget finding. The workload throughput at ``NSUB`` 4 was
12.5 M segments/s, below the goal, since a segment needed 34.7 image reads.

After the reductions recorded as finding L-1 of the design review (the
setup's multipliers shared over two-cycle steps, one waiting record per
tracer, a single-stage MAC), the lane had 22,494 cells and the top's own
logic 33,658 after synthesis at commit ``76927b6``. The planned size was
corrected to these counts, about 26,000 placed cells a lane and 38,000 of
the top's own, about 141,000 placed in all. Releases 1.0 to 1.2.1 sized
both outlines for 52% utilization, the lane at 1110.24 by 994.14 um (at
most 1,104,000 um2) and the top at 2839.68 by 2026.08 um (at most
5,754,000 um2, 1.40:1).

Release 1.3 places both levels at 70%. Its RTL (commit ``bf8b472``) gives
22,571 lane cells and 34,040 cells of the top's own after synthesis, in the
build of flow ``73620b7``. The following table gives them by unit.

====================  =======  ====================  =======
Lane unit             Cells    Top unit              Cells
====================  =======  ====================  =======
tracer 0              4,080    siddon_setup          27,259
tracer 1              4,034    subray_gen            1,296
tracer 2              4,057    collect               1,089
mac                   5,855    response_lookup       1,033
record_queue          1,760    lor_intake            979
merge                 871      ahb_regs              653
image_memory          502      dispatch              642
lane_ports            250      image_router          632
lane-level logic      1,162    top-level logic       457
====================  =======  ====================  =======

The first placement in the new outlines has 25,055 cells in a lane and
37,591 of the top's own, 137,811 placed in all. The floorplan document
derives both outlines from that placement. The following table gives them
with their goals, which stand in the sign-off limits from the start of the
release, and the outlines of release 1.2.1.

=====  ======================  ============  ===============  =====================  ============
Level  Release 1.3 die (um)    Area (um2)    Goal (um2)       Release 1.2.1 (um)     Area (um2)
=====  ======================  ============  ===============  =====================  ============
lane   1008.48 x 899.64        907,269       at most 910,000  1110.24 x 994.14       1,103,734
top    2568.48 x 1837.08       4,718,503     at most          2839.68 x 2026.08      5,753,419
       (1.40:1)                              4,735,000        (1.40:1)
=====  ======================  ============  ===============  =====================  ============

The lane is 17.8% and the top 18.0% smaller than in release 1.2.1.

Release 1.4 keeps the RTL and the outlines of release 1.3. Its spare
groups are added in the layout, not in the netlist:
each level places 18-cell groups on a grid of at most 150 um over its
logic regions after the floorplan, 36 groups (648 cells, 9,798 um2) in a
lane and 47 (846 cells, 12,792 um2) in the top. Release 1.4.1 changes
only ``rtl/top`` and keeps the outlines and spare groups. The following
table gives the cells and placed utilization of releases 1.4 and 1.4.1,
spares counted, against release 1.3. Cells are counted in the placed
design and in sign-off's routed design, which also holds the clock tree.
The top of release 1.4.1 was not counted at placement, and its lane's
figures are those of release 1.4.

=====  =============================  =========  =========  ===========  ===========  ===========
Level  At placement, 1.4              Sign-off   Sign-off   Utilization  Utilization  Utilization
                                      1.4        1.4.1      1.3          1.4          1.4.1
=====  =============================  =========  =========  ===========  ===========  ===========
lane   25,918 (25,270 and 648 spare)  27,130     27,130     69.1%        71.0%        71.0%
top    38,368 (37,522 and 846 spare)  38,971     39,852     70.1%        71.9%        72.1%
=====  =============================  =========  =========  ===========  ===========  ===========

In release 1.4.1 both levels stay within 3 points of 70%, and every region
within 78% (lane band 71.2%, east strip 70.6%, top north half 73.9%,
centre 71.9%, south half 71.1%). The spare cells have no path to a port
or a used register, so release 1.4 has the function, scan chains and
power of release 1.3, their leakage aside.

7 RTL freeze
============

The RTL was frozen at commit ``1b2e196``, on which both levels were routed
to GDS and passed their whole sign-off runs. Release 1.2 added
``ERROR.SAMPLE_INSIDE`` to it, and release 1.3 holds that change in
``rtl/`` from commit ``bf8b472``. The top's synthesized netlist at that
commit is the same, byte for byte, as the one synthesized from the RTL of
release 1.2, and the lane's is unchanged. The RTL of release 1.3 is frozen
with its outlines, and release 1.4 keeps it unchanged. A later change of
the RTL needs a reason from a sign-off report, a review finding or a
failing test, and its commit names that reason. Release 1.4.1 changes
``rtl/top`` at commit ``979cb86`` for three faults at the ports, each shown
by a failing test (design review, section 11), and leaves the lane's RTL
unchanged. From the freeze on, ``make ci`` holds the
testbench's coverage of lines and branches at 90%.

8 Verification
==============

The testbench of releases 1.3 and 1.4 is that of release 1.2.1, with the
cases of ``ERROR.SAMPLE_INSIDE`` in ``tb/`` and in ``tests/cases/inside``
(commit ``bf8b472``). Release 1.4.1 adds the tests ``ahb_start`` and
``refused_reset`` (section 8.2), ``bin_remap`` and ``cut_load`` (section
8.5), a multi-slave mode of the AHB-Lite master and the case ``first_row``.
The directed run then gained the case ``far`` (section 8.6), with no
change to the RTL.
The testbench sources are not locked. The lock holds the lane clock checker
(``tb/kfp_tb_lane_clock.sv``), the clock gate model (``tb/cells``), the
eleven case folders of the earlier releases and the pending list, which is
empty. Section 8.1 lists the twelve runs.

8.1 Run periods
---------------

The self-checking testbench runs at the signed-off core period of 8.0 ns,
except in the runs that test the crossings and the resets, which run at
7.96 ns. The following table gives the period of each run.

========  =========================================  ======================================
Period    Runs                                       Purpose of the period
========  =========================================  ======================================
8.0 ns    ``workload``, ``rotate``, ``idle``         throughput and activity at the
                                                     signed-off clock
8.0 ns    ``directed``, ``backpressure``,            the signed-off clock
          ``load_order,bin_remap,cut_load``
7.96 ns   ``core_reset``, ``reset_combo``,           every phase of ``hclk`` against
          ``registers``, ``one_lane``,               ``clk``
          ``ahb_reset,ahb_start``,
          ``handshake,refused_reset``
========  =========================================  ======================================

``+test`` takes one test or a list separated by commas. A run performs
the tests of its list in order, each after a reset of both domains and
with a watchdog of its own, so the four tests of release 1.4.1 join
existing runs and the bench stays within sign-off's limit of twelve
bench runs. The crossing and reset runs give ``+period_ns=7.96`` ahead of
the ``+period_ns=8.0`` that sign-off adds to every run, and the testbench
takes the first one. The 7.96 ns period is within 1% of 8.0 ns.

The testbench's ``hclk`` has a period of 20 ns and first rises at 13.3 ns,
and ``clk`` first rises at half its period. At 8.0 ns the two clocks repeat
every 40 ns, two ``hclk`` periods and five ``clk`` periods, so an ``hclk``
edge falls only 1.3 or 5.3 ns after a ``clk`` edge. Every crossing and reset
would then meet the other domain in the same two interleavings. At 7.96 ns
the clocks repeat every 3,980 ns, 199 ``hclk`` periods and 500 ``clk``
periods, and the 199 ``hclk`` edges of that span fall at 199 different
offsets, 0.04 ns apart across the core period, coincident edges included.
The shortest of these runs (``registers``) lasted 11,094 ``hclk`` periods
in sign-off's bench group at commit ``d4635dc``, where every run passed, so
each run meets every offset at least 55 times. At the 8.5 ns of release
1.0 there were 17 offsets, 0.5 ns apart.

The four-state reset check drives ``clk`` at 7.96 ns too, with ``hclk``
first rising at 10 ns. Its 3,140 ns run meets ``hclk`` at 157 different
offsets.

8.2 Reset tests
---------------

Every reset is applied at its minimum length of 80 ns. ``ahb_start`` runs
after ``ahb_reset``, and ``refused_reset`` after ``handshake``, in the runs
of section 8.1. The following table gives the reset steps of each test and
what it checks after the release.

==============  =========================================  =================================================
Test            Reset and its place                        Checked after the release
==============  =========================================  =================================================
core_reset      ``rst_n`` alone in mid-traffic and at      An AHB read of COUNTS in the first ``hclk``
                image words 0, 1, 500 and 1023 of a        cycle, CTRL, ERROR, STATUS and the lane maps,
                load, with the next load and bin offered   no count before TABLES_VALID, then the bin's
                through the reset (reset in the high half  counts against the model
                of ``clk``) or in the first ``clk`` cycle
                after it (reset in the low half)
ahb_reset       ``hresetn`` alone in mid-traffic and in    Both response copies entry by entry (old or new
                each ns of a table write                   value), IMG_FRAME kept
ahb_start       ``hresetn`` alone, released at each 0.5    The transfer started at the first ``hclk`` edge
                ns from 0.5 to 19.5 ns after an ``hclk``   after the release ends OKAY and acts (RSQRT[i]
                edge, with a write of RSQRT[i] or a read   reads its new value, CTRL reads 0x2), and a read
                of CTRL waiting at the master, on the      of ID behind it ends OKAY
                multi-slave bus
handshake       ``rst_n`` with an AHB access pending,      The access behind the aborted one in the first
                moved in 1 ns steps across 40 ns           ``hclk`` cycle, with a write-1-to-clear register
refused_reset   ``rst_n`` alone at each ns from 0.5 to     ERROR in two cycles in each of 800 trials, the
                199.5 ns after the address phase of a      entry unchanged, and a read of ID behind it
                write or read of RESPONSE[i] or RSQRT[i]   ending OKAY with the ID or with ERROR
                that TABLES_VALID refuses
reset_combo     Both resets and each alone from random     ID and CTRL, then the whole case; the first read
                states, and in each ``hclk`` cycle of a    after each reset in its first ``hclk`` cycle;
                RESPONSE write                             the written entry old or new
reset_combo     Cut-pair sweep, ``rst_n`` alone and both   A read of ERROR posted in the first ``hclk``
                resets in every ``clk`` cycle from         cycle, ERROR 0 at the first read that the core
                crystal 1 of a lone pair to the cycle      answers and again 8 ``hclk`` cycles later,
                before its count, with every port idle     CTRL, COUNTS, STATUS IDLE and empty lane maps,
                from crystal 2 until the release, so the   no count, then the pair in as many cycles as
                LOR clock gate is closed through the       before the sweep
                reset
one_lane        ``rst_n`` while lane 2 traces with its     No count and COUNTS 0 for 300 cycles, STATUS
                count queue backed up                      IDLE, then exactly the counts of the next bin
registers       ``rst_n`` with ``test_mode`` set, and      CTRL after the reset from the raw pin;
                ``hresetn`` and ``rst_n`` after a sample   SAMPLE_INSIDE kept by ``hresetn``, cleared by
                point inside                               ``rst_n`` with a read in the first ``hclk``
                                                           cycle, and set again by the next pair
==============  =========================================  =================================================

The cut-pair sweep meets every cycle in which ``subray_gen`` holds a
sub-ray for ``siddon_setup`` while the LOR clock is stopped by the reset.
The testbench measures the pair's span itself (72 ``clk`` cycles for pair
0 of case small), so it needs no view inside the design. The
``core_reset`` run sweeps a pair with a sample point inside the sector
in the same way (pair 3 of case inside, 54 cycles). The SAMPLE_INSIDE event
register is high only in the one cycle after that sub-ray passes into the
setup, so exactly one trial of each reset meets it high. A stale event
would reach ERROR at the third ``clk`` edge after the release (two edges of
the core reset synchroniser and one of the AHB clock gate that the event
opens), under two ``hclk`` cycles, well inside the 8 ``hclk`` cycles before
the second read.

In ``ahb_start`` the AHB-Lite master runs in its multi-slave mode, in which
a default slave drives ``hready`` high and ``hresp`` low outside this
slave's data phases, during and after ``hresetn`` as well. The master's
first address phase is then sampled at the second ``hclk`` edge after the
release with ``hready`` high, before the bus side's reset synchroniser has
released it. Every other test keeps the single-slave bus, in which
``hready`` is the slave's own ``hreadyout``. ``refused_reset`` sets
TABLES_VALID again before each trial, because ``rst_n`` clears it.

The following steps stay restricted, each for the reason given.

* The random states of ``reset_combo`` have no table write in flight,
  because a table write needs TABLES_VALID at 0, which holds the crystal
  beats at the port. The crossing sweep of the same run cuts a table write
  with each reset in every ``hclk`` cycle.
* After a core reset with no table write in flight, the tables are set
  valid as they stand instead of being loaded again. A reload of both
  tables takes about 70 us for each trial.
* The cut-pair sweep asserts ``rst_n`` alone at 0.3 of the ``clk`` period
  and both resets at 0.7, so each cycle is met once with the gates' latches
  closed and once with them open. The ``hclk`` phase moves between trials
  with the 7.96 ns period.

8.3 Assertions
--------------

The RTL holds twelve concurrent assertions. Every testbench run judges
them. The following table lists the ones that
look back across cycles or that hold a clock gate, with the clock that each
is sampled on.

====================  =============  ===============================================================
Assertion             Sampled on     Holds
====================  =============  ===============================================================
point_held            ``clk``        a sub-ray that ``siddon_setup`` has not taken stays as it is,
                                     judged from the first edge after the core reset's release
read_latency          lane ``clk``   a merged read gives its image word exactly three cycles later,
                                     judged only when the three edges before were out of reset
inside_event_length   ``clk``        the LOR clock gate passes every edge at which the
                                     SAMPLE_INSIDE event register is high, so the event lasts one
                                     cycle
====================  =============  ===============================================================

The gate cell's latch follows its enable and test enable while ``clk`` is
low and holds them from the rising edge, so an edge passes when
``lor_clock_enable`` or ``scan_en`` is high as sampled at that edge. ``make
check-planted-assertions`` runs one testbench run on each of three planted
copies of the RTL (a held sub-ray replaced before it is taken, an image
word valid one cycle early, and the setup's busy term left out of the LOR
gate's enable while the event is high), and each must fail first on its
assertion.

8.4 Lane clock check
--------------------

``make check-lane-clock`` runs the twelve testbench runs with a checker
bound into each lane. It holds each lane to the gating rule of section 3
and requires a bank write of every image word, with its address and data,
at the ``clk`` edge after its transfer. It looks inside the design, which
the sign-off testbench may not do, so it runs outside sign-off, on the RTL,
in ``make signoff`` and in CI. Planted copies of the RTL with the lane's
busy term or the MAC's busy term stuck at 1, or the image memory's busy
term stuck at 0, each fail it.

8.5 Bin and load ordering tests
-------------------------------

Two tests of release 1.4.1 hold bin headers against image loads at the
ports. Both run in ``load_order,bin_remap,cut_load`` at 8.0 ns on the case
``first_row``, which is written by the reference model's case generator.
It holds twelve pairs along x through voxel row y = 0, z = 0 of two
adjacent sectors, S and T, so every count reads image words 0 to 3 only,
and a pair traced on the wrong sector or copy gives a count that differs
from the model's. The following
table gives what each test drives and checks.

=========  ==================================================  ================================================
Test       Stimulus                                            Checked
=========  ==================================================  ================================================
bin_remap  Lanes 0 to 2 hold S, and a load of T into lanes 0,  Every count against the model of the copy that
           2 and 3 is taken. The bin header of S is taken 1,   the bin must use, the load of T finished within
           2, 3, 4, 5, 6, 9 or 40 ``clk`` edges after the      3,000 cycles of the counts while the bin is
           image header. In a second sweep at the same         open, and every lane map afterwards
           offsets, lane 0 holds an old copy of S and a new
           copy is loaded into lane 1
cut_load   A bin of S is open on lane 0 with its twelve pairs  Every count, both streams drained,
           taken. A load into lane 0 is cut after one word by  ERROR.IMG_FRAME set, and every lane map
           a new load of S into lane 0, and the bin header of  afterwards
           T (lane 2) follows 0 to 7 cycles behind, with no
           close header between
=========  ==================================================  ================================================

In the first sweep of ``bin_remap`` the bin must map to lane 1 alone, and
in the second it must wait for the new copy in lane 1. ``cut_load`` breaks
host rule 4, and the cut load's word must be dropped without
waiting for the open bin, so that the next bin header can close it.

``make check-planted`` runs ``bin_remap``, ``ahb_start`` and
``refused_reset`` on a copy of the sources with the RTL of release 1.4
(the change of ``rtl/top`` taken back), where each must fail, and
``cut_load`` on a copy whose image router waits to write a word held ahead
of a new header, where it must hang.

8.6 Long sub-rays
-----------------

The directed run takes the case ``far`` after ``heavy`` and ahead of the
inside test. The reference model's case generator writes it. Its 24 pairs have their crystals toward
opposite corners of the position range of section 4.1, on a line through
sector (7, 8, 8), with every sample point inside that range and outside
the sector. The three extents of each sub-ray sum to 138,519 to 169,534,
so each needs the upper term of the squared extent sum by which
``siddon_setup`` forms L2 (section 4.4, step 5), the term added when bit
17 of the 18-bit sum is set. The sub-rays of the other cases come from the panels of the
scanner model, and their sums reach 25,920 at most. The counts are checked
against the model's as in every case. ``make check-planted`` runs
``directed`` on a copy of the sources whose setup subtracts that term,
and passes only when the run fails first on a count of ``far``.
