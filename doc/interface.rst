=============================
kakapo-fp interface reference
=============================

Revision 1.4.1, for release 1.4.1 of the block.

kakapo-fp takes crystal pairs on the LOR stream, traces each pair as a set
of sub-rays through one 16x16x16 image sector held in one of four lanes, and
returns one expected count per pair on the count stream. Image sectors enter
on the image load stream. Tables and status are reached over AHB-Lite. This
page gives everything seen at the ports of ``kfp_top`` and of the lane
partition ``kfp_lane``. The arithmetic behind each count is given in the
specification, section 4.

1 Ports of kfp_top
==================

All core ports are sampled and driven on the rising edge of ``clk``. The
AHB-Lite ports belong to ``hclk``. The following table lists every port.

=================  ====  =====  ============================================
Port               Dir   Width  Function
=================  ====  =====  ============================================
clk                in    1      core clock, 125 MHz
rst_n              in    1      core reset, active low, asynchronous assert
lor_valid          in    1      LOR beat valid
lor_ready          out   1      LOR beat accepted when both are high
lor_data           in    64     LOR beat (section 3.1)
img_valid          in    1      image word valid
img_ready          out   1      image word accepted when both are high
img_first          in    1      marks the header beat of a load
img_data           in    64     image header or image word (section 3.2)
cnt_valid          out   1      count valid
cnt_ready          in    1      count taken when both are high
cnt_data           out   32     expected count (section 3.3)
hclk               in    1      AHB-Lite clock, 50 MHz, asynchronous to clk
hresetn            in    1      AHB-Lite reset, active low
hsel               in    1      slave select
haddr              in    16     byte address
htrans             in    2      transfer type
hwrite             in    1      write when high
hsize              in    3      transfer size, ignored (word access)
hwdata             in    32     write data
hready             in    1      previous transfer complete
hrdata             out   32     read data
hreadyout          out   1      transfer done
hresp              out   1      0 OKAY, 1 ERROR
test_mode          in    1      0 in functional mode, 1 in scan shift
scan_en            in    1      scan shift enable
scan_in            in    5      scan chain inputs
scan_out           out   5      scan chain outputs
=================  ====  =====  ============================================

Every stream follows the usual valid and ready rule. A source holds valid
and data stable until the transfer, and a sink may lower ready at any time.
Valid never depends on ready. No stream port accepts or offers a transfer
while the logic behind it is in reset: ``lor_ready``, ``img_ready`` and
``cnt_valid`` are low from the assertion of ``rst_n`` until two ``clk``
edges after its release.

2 Ports of kfp_lane
===================

The lane is placed four times. Its ports face the top's spine. Every input
except the clock-gate enable path is registered at the port, and every output
comes from a register. The following table lists the lane's ports.

=================  ====  =====  ============================================
Port               Dir   Width  Function
=================  ====  =====  ============================================
clk                in    1      core clock
rst_n              in    1      core reset from the top's synchroniser
ray_valid          in    1      sub-ray record valid
ray_ready          out   1      record accepted when both are high
ray_data           in    172    sub-ray record (section 3.4)
img_valid          in    1      image word valid
img_ready          out   1      image word accepted when both are high
img_first          in    1      marks word 0 of a load
img_data           in    64     image word
cnt_valid          out   1      segment count valid
cnt_ready          in    1      count taken when both are high
cnt_data           out   32     segment count
test_mode          in    1      scan test mode
scan_en            in    1      scan shift enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
=================  ====  =====  ============================================

A lane takes the records of one segment as three consecutive transfers, one
for each sub-ray, sub-ray 0 first, and record k goes to tracer k. The top never interleaves two
segments on one lane. A lane returns one count for each segment, in the
order of its segments. Because ``cnt_ready`` is registered at the lane's port, the
lane learns of a transfer one cycle late. It therefore raises ``cnt_valid``
for single cycles, never two in a row, and offers a count that was not taken
again two cycles later with the same data. The top's ``collect`` takes the
count in the cycle that it is offered or waits for the next offer.

3 Stream formats
================

3.1 LOR beats
-------------

Bit 63 tells a header from a crystal beat. The following table gives the
header fields.

==========  =====================================================
Bits        Header field
==========  =====================================================
63          1
62          0 bin header, 1 close header
11:0        sector ``{sz[3:0], sy[3:0], sx[3:0]}`` (bin header)
61:12       reserved, send as 0
==========  =====================================================

A crystal pair is sent as two crystal beats, crystal 1 and then crystal 2.
The following table gives the fields of a crystal beat.

==========  =====================================================
Bits        Crystal field
==========  =====================================================
63          0
15:0        x of the face centre, signed, 1/32 voxel
31:16       y of the face centre, signed, 1/32 voxel
47:32       z of the face centre, signed, 1/32 voxel
53:48       incidence-angle bin
55:54       face axis: 0 x, 1 y, 2 z (3 reads as z)
56          face sign: 0 the crystal's depth runs toward +axis, 1 toward -axis
62:57       reserved, send as 0
==========  =====================================================

Positions are in the image frame, in which voxel ``(X, Y, Z)`` of the whole
image occupies ``[X, X+1) x [Y, Y+1) x [Z, Z+1)`` and sector
``(sx, sy, sz)`` covers voxels ``16*sx`` to ``16*sx+15`` on x, and likewise
on y and z. The face axis gives the crystal's depth direction. The two face
offsets of the response table run along the other two axes, in the order x,
y, z.

The beats of a bin follow its bin header. The first crystal beat after a
header, and the first after a complete pair, is crystal 1. A header that
arrives between crystal 1 and crystal 2 drops crystal 1, which produces no
count, and sets ``ERROR.UNPAIRED``. A pair that arrives with no open bin (after
a reset or a close header) is dropped with no count and sets
``ERROR.NO_BIN``.

A bin header closes the open bin and opens a bin for its sector when it is
taken. While it waits, the open bin stays open. It waits at
the port (``lor_ready`` low, ``STATUS.LOR_WAIT`` high) until at least one lane
holds the sector and is not loading. It also waits while an image header that
the image port has taken has not yet reached the lane map, that is while the
image header enters the port's queue, is held in it or is applied. This takes
about three ``clk`` cycles, and longer while the image header waits behind a
held word. The bin's lanes are the lanes that hold the sector when the header
is taken, and every pair of the bin is traced in one of them. A close header
closes the open bin, names no sector and never waits. Crystal beats also wait
while ``CTRL.TABLES_VALID`` is 0.

A bin header taken on a later ``clk`` edge than an image header is judged on
the lane map that the image header leaves. A bin header taken on the same
edge as an image header is judged first, on the map before that header, and
the load then waits for that bin as for any open bin (section 3.2). A loaded
lane maps to a bin header taken from the second ``clk`` edge after the load's
last word has been written into the lane's memory, which is the fourth edge
after the image port takes that word at the earliest. A bin header taken
before then, one taken on the same edge as the load's last word at the image
port included, does not map to that load's lanes. It maps to other lanes that
hold the sector, or waits.

3.2 Image loads
---------------

A load is a header beat with ``img_first`` high, followed by 1024 image words
with ``img_first`` low. The following table gives the header fields.

==========  =====================================================
Bits        Image header field
==========  =====================================================
11:0        sector ``{sz[3:0], sy[3:0], sx[3:0]}``
19:16       lane mask, bit k for lane k
63:20       reserved, send as 0
==========  =====================================================

Image word ``w`` (0 to 1023) holds the four voxels ``x = 4*(w mod 4)`` to
``x+3`` of row ``y = (w div 4) mod 16`` and plane ``z = w div 64`` of the
sector, voxel ``x + k`` in bits ``16*k+15`` to ``16*k``. Voxel values are
unsigned 16-bit.

When the header reaches the lane map (section 3.1), every lane in the mask
reads as loading, and every other lane that holds the same sector is marked
empty. A lane of the mask is free when no open bin maps to it, no pair that
has been taken but not yet given to a lane may go to it, and it has no
segment in flight. The port takes at most the two beats that follow a header
before each lane in the mask is free. Later beats, a new header among them,
wait at the port, and the held beats are acted on in order once the lanes are
free, with the one exception given below. The words are written to every lane in the mask, and each such lane
holds the sector after its last word. A header with an empty mask takes and
drops its 1024 words.

A beat with ``img_first`` high in the middle of a load is taken as a new
header: the load in progress is abandoned, its lanes stay empty, and
``ERROR.IMG_FRAME`` is set. When the second of the two held beats is such a
header, the word ahead of it is dropped at once, without waiting for the
lanes, and the header is taken, because it cuts the load. After a reset, and whenever no load is in
progress, beats with ``img_first`` low are taken and dropped, and
``ERROR.IMG_FRAME`` is set.

3.3 Counts
----------

One count leaves for every crystal pair that was traced, in LOR order. A pair
whose sub-rays all miss the sector gives 0. ``cnt_data`` is the unsigned
expected count, in units of 2^-8 of voxel value times weight times length in
voxels, as section 4.6 of the specification defines it. Headers and dropped beats give no count.

3.4 Sub-ray records
-------------------

Dispatch sends each sub-ray to a lane as one 172-bit record. The fields are
defined in the specification, section 4.4, and are listed here in bit order.

==========  ==========  ============================================
Bits        Field       Meaning
==========  ==========  ============================================
0           empty       the sub-ray misses the sector
4:1         ix          entry voxel on x, mirrored frame
8:5         iy          entry voxel on y, mirrored frame
12:9        iz          entry voxel on z, mirrored frame
13          mx          x is mirrored
14          my          y is mirrored
15          mz          z is mirrored
35:16       nx          next x crossing, tracer units
55:36       ny          next y crossing
75:56       nz          next z crossing
95:76       dx          x crossing increment
115:96      dy          y crossing increment
135:116     dz          z crossing increment
155:136     tout        exit value
171:156     wf          weight factor
==========  ==========  ============================================

4 Registers
===========

Registers are 32 bits wide at word addresses. ``hsize`` is ignored and every
access acts on the whole word. Reserved bits read 0. A write to a read-only
register has no effect and ends OKAY. An access to an address not listed
(0x1800 to 0x1FFC among them) reads 0 and ignores writes, with an OKAY
response. The following table lists the registers.

========  ==============  ====  ==============================================
Address   Name            Type  Contents
========  ==============  ====  ==============================================
0x0000    ID              RO    0x4B465001
0x0004    CTRL            RW    bit 0 TABLES_VALID, bit 1 READ_B
0x0008    STATUS          RO    see below
0x000C    ERROR           W1C   see below
0x0010    COUNTS          RO    counts delivered since reset, modulo 2^32
0x0020    LANE0           RO    lane 0 map: bits 11:0 sector, 16 holds, 17 loading
0x0024    LANE1           RO    lane 1 map, as LANE0
0x0028    LANE2           RO    lane 2 map, as LANE0
0x002C    LANE3           RO    lane 3 map, as LANE0
0x1000    RESPONSE[i]     RW    response table entry i, 0 to 511, at 0x1000 + 4*i
0x2000    RSQRT[i]        RW    reciprocal table entry i, 0 to 255, bits 15:0
========  ==============  ====  ==============================================

The following table gives the STATUS bits.

======  ===========  ==========================================================
Bit     Name         Meaning
======  ===========  ==========================================================
0       LOR_WAIT     a bin header waits at the port
1       IMG_WAIT     an image load waits for its lanes to become free
2       BIN_OPEN     a bin is open
3       IDLE         no pair, segment or count is in flight. A crystal 1 that
                     waits for its crystal 2 does not clear IDLE
======  ===========  ==========================================================

The following table gives the ERROR bits. Each is set by its event and
cleared by writing 1 to it or by ``rst_n``. An event in the cycle of a write
that clears its bit sets the bit.

======  =============  ========================================================
Bit     Name           Event
======  =============  ========================================================
0       UNPAIRED       a header arrived after crystal 1 of a pair
1       NO_BIN         a pair arrived with no open bin
2       IMG_FRAME      image beats were dropped, or a load was cut short
3       SAMPLE_INSIDE  a sub-ray was passed on with a sample point inside the
                       bin's sector: each coordinate of ``a``, or each
                       coordinate of ``b``, in 0 to 511 (host rule 7)
======  =============  ========================================================

A write to RESPONSE[i] writes entry i of both response copies. A read returns
copy A, or copy B while ``CTRL.READ_B`` is 1. Table entries are described in
the specification, section 4.2. A table access while ``CTRL.TABLES_VALID`` is
1 has no effect and ends with an ERROR response, also when ``rst_n`` is
asserted during it. While the bit is 0, crystal beats are held at the port,
and a table access waits until no pair remains between ``lor_intake`` and the
reciprocal table read. A crystal 1 whose crystal 2 has not been taken is not
a pair here, and the pair reads the tables as they stand when crystal 2 is
taken.

A lane's LANEk register keeps the sector of its last load when it holds
nothing, with bit 16 at 0, and shows the new sector while it loads.

An access takes several ``hclk`` cycles (``hreadyout`` low) because it crosses
to ``clk`` with a request and acknowledge handshake. An access that starts
while the core is in reset, or during which ``rst_n`` is asserted, ends with
an ERROR response and has no effect on the core, with two exceptions. A table
write among them may have written its entry. A register access, or a table
access made while ``CTRL.TABLES_VALID`` is 0, whose core side completes in
the cycle in which ``rst_n`` is asserted may end OKAY with its result.

5 Resets
========

The two resets are independent. Each is asserted asynchronously and released
through a two-register synchroniser on its own clock. In scan shift
(``test_mode`` 1) the raw pins reach the registers, so a shift never resets a
chain. The minimum length of each reset is 80 ns (four ``hclk`` periods),
which lets the other clock domain see a core reset and lets every handshake
clear.

The following table says what each reset does alone.

=========  ===================================================================
Reset      Effect
=========  ===================================================================
rst_n      Clears every core register: the LOR FIFO and open bin, every pair,
           sub-ray and count in flight, the image load in progress, every
           lane map entry (all lanes empty), CTRL.TABLES_VALID, ERROR and
           COUNTS. The table and image memories keep their contents but are
           not trusted: the host reloads both tables before it sets
           TABLES_VALID, and reloads the sectors. LANEk reads 0. An AHB
           access in flight ends with ERROR (section 4).
hresetn    Clears the AHB-Lite side only. An access that the core has already
           started completes in the core, and its response is lost. A table
           access that still waits for the pipeline has not started, and
           hresetn drops it. The core and its streams run on.
=========  ===================================================================

``hreadyout`` is low while ``hresetn`` is asserted and rises at the third
``hclk`` edge after the release (the fourth when the release falls close to
an edge), unless a transfer has been taken by then. A master may start its
first transfer at the first ``hclk`` edge after the release, as AHB-Lite
allows. An address phase sampled from then on with ``hready`` high is taken,
and the low ``hreadyout`` holds its data phase until the bus side has left
reset. The access then runs as any other. The bus side's state machine is
released by the two-register synchroniser, and one register, cleared by the
``hresetn`` pin itself, keeps whether an address phase for this slave was
sampled in between.

An access whose address phase is sampled at the first to third ``hclk`` edge
after the release of ``rst_n`` may end with ERROR. From the fourth edge on,
accesses are answered normally (``clk`` at 8.0 ns). A release that falls
close to a clock edge can delay this by up to two edges, one in each
synchroniser. The functional ports are defined only with ``test_mode`` at 0.

After either reset, each side of the handshake waits until the other side's
synchronised handshake signal is idle before it starts or takes an access, so
an aborted access is never repeated and never completes with cleared address
or data. The address and data holding registers have no reset.

6 Host obligations
==================

The host keeps to the following rules. Each one follows from the behaviour
above, and the outcome when a rule is broken is stated with it.

1. Load both tables while ``CTRL.TABLES_VALID`` is 0, then set it. After
   ``rst_n`` the bit is 0 and must be set again. Without it, crystal beats
   wait.
2. Load the reciprocal table with the seeds of the specification, section
   4.3. Other seeds give wrong counts.
3. Send the sector of a bin before the bin header, or the stream waits until
   it is loaded.
4. To replace a sector that the open bin uses, send a close header first, or
   the load waits until another header closes the bin.
5. Do not send a bin header for a sector whose replacement load header has
   not yet been taken on the image port, or the bin uses the old copy.
6. Send crystal 1 and crystal 2 of a pair back to back within one bin.
7. Keep every sample point outside the bin's sector: for each sub-ray, at
   least one of the three sector-relative coordinates of ``a`` lies outside
   0 to 511, and likewise for ``b`` (specification, section 4.1). Keep every
   sample point within the position range of section 4.1 of the
   specification, with the two crystals of a pair on opposite sides of the
   image. Counts then follow the arithmetic of the specification, sections
   4.3 to 4.6, and section 4.7 gives their error against an exact trace. A
   pair with a sample point inside the sector is traced and counted as any
   other, but its count is not exact, and it sets ``ERROR.SAMPLE_INSIDE``.
8. After ``rst_n``, reload tables and sectors and start with a bin header.
