=====================
GEMV Engine Interface
=====================

1 Top Ports
===========

The engine takes weights on two AXI4-Stream ports and the vector on a third,
returns results on a valid/ready port, and is controlled over AHB-Lite. Every
port of ``gemv_engine`` is listed below. Inputs other than clocks, resets and
test pins are captured by registers of the engine. The stream handshakes also
pass through their acceptance logic, and ``w0_tvalid``, ``w1_tvalid`` and
``vec_tvalid`` also reach the idle state (``STATUS.idle`` and the BIST start,
section 8.3). Every output comes from a register or a gate of registers, so it
changes only at edges of its clock.

===================  ===  =====  ======  ==============================================================
Port                 Dir  Width  Clock   Description
===================  ===  =====  ======  ==============================================================
``core_clk``         in   1              core clock, 1 GHz (900 MHz in release 2.0)
``fabric_clk``       in   1              fabric clock, 625 MHz, asynchronous to ``core_clk``
``core_rst_n``       in   1      async   core reset, active low
``fabric_rst_n``     in   1      async   fabric reset (HRESETn), active low
``w0_tdata``         in   512    core    two 256-bit lanes, for partitions 0 and 1
``w0_tkeep``         in   64     core    lane L present when any bit of [32L+31:32L] is 1
``w0_tvalid``        in   1      core
``w0_tready``        out  1      core
``w0_tlast``         in   1      core    last beat of a strip on this port
``w1_tdata``         in   512    core    two 256-bit lanes, for partitions 2 and 3
``w1_tkeep``         in   64     core    as ``w0_tkeep``
``w1_tvalid``        in   1      core
``w1_tready``        out  1      core
``w1_tlast``         in   1      core    last beat of a strip on this port
``vec_tdata``        in   128    core    16 INT8 elements, element e in bits [8e+7:8e]
``vec_tvalid``       in   1      core
``vec_tready``       out  1      core
``vec_tlast``        in   1      core    last beat of the vector
``res_tdata``        out  64     core    two result rows, sign-extended to 32 bits
``res_tvalid``       out  1      core
``res_tready``       in   1      core
``res_tlast``        out  1      core    on beat 127 of each strip
``ahb_hsel``         in   1      fabric
``ahb_haddr``        in   12     fabric  byte address
``ahb_htrans``       in   2      fabric  a transfer when bit 1 is set (NONSEQ or SEQ)
``ahb_hwrite``       in   1      fabric
``ahb_hsize``        in   3      fabric  only 2 (32 bits) is served
``ahb_hburst``       in   3      fabric  not used, single and burst transfers alike
``ahb_hprot``        in   4      fabric  not used
``ahb_hwdata``       in   32     fabric
``ahb_hready``       in   1      fabric
``ahb_hreadyout``    out  1      fabric
``ahb_hresp``        out  1      fabric  1 is ERROR
``ahb_hrdata``       out  32     fabric
``scan_in``          in   16     test    chain i on bit i
``scan_out``         out  16     test    chain i on bit i
``scan_en``          in   1              1 in shift, static within a mode
``test_mode``        in   1              1 in shift and capture, static within a mode
``test_clk0`` to 3   in   1              test clocks, one per shift phase
===================  ===  =====  ======  ==============================================================

2 Partition Ports
=================

``gemv_part`` has the ports below. All of them are clocked by ``clk``, and the
data ports are registered inside the partition next to their pins. Between the
top and a partition, valid signals travel with a credit return, so that no
combinational ready crosses the die.

================  ===  =====  ===================================================================
Port              Dir  Width  Description
================  ===  =====  ===================================================================
``clk``           in   1      core clock in func, the partition's test clock in shift and capture
``rst_n``         in   1      synchronized core reset, active low, synchronous
``wt_valid``      in   1      one lane beat (two tile rows) in this cycle
``wt_data``       in   256    [127:0] tile row 2j, [255:128] tile row 2j+1
``wt_credit``     out  1      one-cycle pulse, one tile slot (8 beats) freed
``desc_valid``    in   1      one descriptor in this cycle
``desc_mask``     in   4      bit r set when block row 4p+r of the column is live
``desc_x``        in   128    x slice of the column, element e in bits [8e+7:8e]
``desc_last``     in   1      end descriptor of the strip, with a zero mask
``desc_credit``   out  1      one-cycle pulse, one descriptor FIFO entry freed
``res_valid``     out  1      one result beat in this cycle
``res_data``      out  64     beat i, local row 2i in [31:0] and row 2i+1 in [63:32]
``res_credit``    in   1      one-cycle pulse, the top freed one result FIFO entry
``bist_start``    in   1      one-cycle pulse, only while the engine is idle
``bist_busy``     out  1      BIST running
``bist_done``     out  1      set at the end of a run, cleared by the next start or by reset
``bist_fail``     out  4      bit b set when bank b failed, valid with ``bist_done``
``scan_in``       in   16     chain i on bit i
``scan_out``      out  16     chain i on bit i (equal to ``scan_in`` until the chains are stitched)
``scan_en``       in   1      test enable of every clock gate
``test_mode``     in   1      holds every bank's ``ce`` low
================  ===  =====  ===================================================================

The top holds ``DESC_DEPTH`` (4) descriptor credits and the partition holds
``RES_DEPTH`` (5) result credits after reset. A sender spends one credit per
transfer and regains one per credit pulse.

3 Weight Stream
===============

3.1 Beat format
---------------

A beat is accepted on a rising ``core_clk`` edge with ``tvalid`` and ``tready``
both 1. Lane L of a beat is ``tdata[256L+255:256L]``. It is present when any bit
of ``tkeep[32L+31:32L]`` is 1, and the sender should drive each group of 32 bits
all ones or all zeros. A present lane carries two tile rows as follows.

=============  =====================================================================
Lane bits      Content
=============  =====================================================================
[127:0]        tile row 2j of the current tile, where j (0 to 7) is the beat of the tile
[255:128]      tile row 2j+1
[8e+7:8e]      of tile row i, in the tile of block row R and column c, weight
               W[16R+i][16c+e]
=============  =====================================================================

3.2 Tiles, strips and alignment
-------------------------------

Each lane carries the live tiles of its partition for one strip after another.
Within a strip the tiles come in index order, by ascending column and by
ascending block row within a column, 8 beats each. The sender sends exactly
the tiles that the strip's index marks live in columns 0 to ceil(L/16)-1, where
L is the length in the strip's commit. Strips are sent in the order in which
the walkers take the index halves (section 5.2), which is the order of the
results.

Each strip starts on the same beat in both lanes of a port. The lane with fewer
beats is filled with empty halves until the other ends, and ``tlast`` is set on
the last beat of the strip on that port. ``tlast`` may also come on a later beat
with both lanes empty. When neither lane of a port has a tile in a strip, the
strip is sent on that port as one beat with both lanes empty and ``tlast`` set.
The table shows a strip in which partition 0 has two tiles and partition 1 has
one.

=======  ======================  ======================  =========
Beat     Lane 0                  Lane 1                  ``tlast``
=======  ======================  ======================  =========
0 to 7   tile 0, beats 0 to 7    tile 0, beats 0 to 7    0
8 to 14  tile 1, beats 0 to 6    empty                   0
15       tile 1, beat 7          empty                   1
=======  ======================  ======================  =========

The engine counts the ``tlast`` beats of each port in ``W0_STRIPS`` and
``W1_STRIPS``. It does not frame strips by ``tlast``, because each partition
takes its tiles as its descriptors ask for them. A beat with both lanes empty
and ``tlast`` clear is accepted and has no effect.

3.3 Flow control
----------------

Each lane has a credit counter of free beats in its partition's ring. The
counter is 512 after reset and after BIST, drops by one for each present lane
beat, and rises by 8 for each ``wt_credit`` pulse. The ``tready`` of a port
is 1 only when the core is out of reset, BIST is not running and both
lanes of the port hold at least one credit after the updates of the current
cycle. An accepted beat is therefore never stalled inside the engine. An empty
lane spends no credit, but ``tready`` still needs a credit on both lanes.

``tready`` is also 0 while the tile count check holds two strips of either
lane of the port that the lane's walker has not finished (section 11.1). It
rises again in the cycle after the walker finishes the older one. A port that
keeps at most one strip ahead of the walkers never sees this.

The two ports are independent. Because one port can run up to 64 tiles per lane
ahead of the other, a sender must not hold one port's beats until the other
port has accepted its own, or the engine can stall with a full ring on one port
while it waits for tiles on the other.

4 Vector Stream
===============

Beat b of a vector holds elements 16b to 16b+15, element e of the beat in bits
[8e+7:8e], and ``vec_tlast`` marks the last beat. A vector has up to 256 beats
(4,096 elements). Beats beyond the 256th and before ``vec_tlast`` are accepted
and dropped. The vectors fill buffers 0, 1, 0 in turn from reset and from the
end of BIST, and the last beat marks the buffer ready. ``vec_tready`` is 0 during reset, during BIST and
while the next buffer is not free. A buffer is free when every walker has left
it (section 5.2).

A vector must have at least ceil(L/16) beats for each strip that uses it.
Columns beyond the vector read whatever the buffer holds, and their results are
not defined. The vector length check flags such a strip (section 11.2) and
holds the buffer until the flag is cleared.

5 Block Index
=============

5.1 Layout
----------

The index SRAM holds two halves of 128 words. Half h occupies addresses 128h to
128h+127 and is written through its AHB-Lite window. The mask of column c for
partition p lies as follows.

============================  ==================================================
Item                          Location
============================  ==================================================
word in the half              w = 32p + (c div 8)
AHB-Lite address, half 0      0x400 + 4w
AHB-Lite address, half 1      0x600 + 4w
bits of the word              [4(c mod 8)+3 : 4(c mod 8)]
bit r of the mask             block row 4p+r of the strip, tile (4p+r, c) live
============================  ==================================================

Masks of columns at or beyond ceil(L/16) are ignored. A half keeps its words
until they are written again or BIST runs, so it can be committed again on the
same words, or after only the changed words are written.

5.2 Commit and half order
-------------------------

Index words and commits are posted through one FIFO into the core clock. A
commit to half h carries the strip's vector length L and a bit that marks the
last strip of the current vector. It leaves the FIFO after every word written
before it, and the half becomes ready at that moment. The strip uses the length
copied from the commit.

The walkers take the halves strictly in the order 0, 1, 0, 1 from reset and
from the end of BIST. ``STATUS.next_half`` gives the half of the next strip in
that order that has no commit yet, which is the half the driver commits next.
While BIST runs, ``next_half`` keeps its value. A commit to the other half is
accepted and waits, and ``next_half`` does not move until the missing half is
committed. The strips then run, and their weights and results follow, in half
order. ``STATUS.commit_count`` counts the commits that
have left the FIFO since core reset, modulo 4, so that the driver can tell
after a fabric reset which of its commits were taken (section 10).

A walker keeps its vector buffer until it finishes a strip whose commit had the
last-strip bit set, and then moves to the other buffer. A half passes through
the states below.

=============  ======================================  ================  ===============
State          Entered when                            ``HALF_STATE``    ``half_in_use``
=============  ======================================  ================  ===============
writable       reset, or the last walker leaves it     1                 0
pending        its commit is written                   0                 0
ready          the commit leaves the FIFO              0                 1
walked         the first walker starts the strip       0                 1
=============  ======================================  ================  ===============

The core holds the half's ``in use`` flag high for at least 4 core cycles, so
the fabric sees even an empty strip. ``HALF_STATE`` returns to 1 two or three
fabric cycles after the last walker leaves.

6 Descriptors
=============

Walker p sends partition p one descriptor for each column below ceil(L/16)
whose mask for p is not zero. The descriptor carries the mask and the x slice
of the column, elements 16c to 16c+15, with the elements at or beyond L set to
zero. For each live bit of the mask, in ascending order, the partition takes the
next tile of its ring. After the last column the walker sends the end
descriptor, with ``desc_last`` set and a zero mask, also when no column had a
live tile. A descriptor needs one of the ``DESC_DEPTH`` credits.

7 Results
=========

Each strip returns 128 beats on ``res_``, in the order of the strips and in
ascending row order. Beat b carries strip row 2b in [31:0] and row 2b+1 in
[63:32], and ``res_tlast`` is set on beat 127. A row holds the 28-bit two's
complement sum of its products, sign-extended to 32 bits. A row without a live
tile in the strip is 0, and a partition without a live tile returns 64 zero
rows. Beats 32p to 32p+31 come from partition p, whose beat i carries its local
rows 2i and 2i+1.

``res_tvalid`` and ``res_tdata`` hold until the beat is accepted. The only
exception is a core reset, which clears ``res_tvalid`` (section 10).

8 AHB-Lite Slave
================

8.1 Transfers
-------------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. IDLE and BUSY transfers get OKAY without wait states.
A served transfer takes one of three paths.

* Fabric registers answer without wait states.
* Posted writes to the index windows get OKAY without a wait state while the
  FIFO has room. A ``COMMIT`` takes one wait state, because its OKAY or ERROR
  (cases 5 and 6) depends on ``ahb_hwdata``. Both wait, with
  ``ahb_hreadyout`` low, while the FIFO is full. A full rate of one index word
  per fabric cycle is possible.
* Handshake registers use a four-phase request and acknowledge with the core
  clock. ``ahb_hreadyout`` stays low until the acknowledge is seen, which takes
  a few fabric cycles that depend on the clock phases. A new request starts
  only after the acknowledge has been seen low again, and only when the index
  FIFO is empty, no posted write completes in that fabric cycle and the half
  of every commit that got OKAY has been seen in use through the synchronized
  ``half_in_use``, which is later than the commit leaving the FIFO (section
  5.2). After a BIST start that got OKAY, a request also waits until both
  halves have been seen in use. A handshake read therefore sees every index word
  and commit that got OKAY before it as taken by the core: ``STATUS`` read
  right after a ``COMMIT`` shows the half in use, ``next_half`` moved on and
  ``idle`` at 0. While the FIFO drains, the access waits, with
  ``ahb_hreadyout`` low, for a few core and fabric cycles.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, the second with both 1. ``ahb_hrdata`` is 0 with an ERROR,
and a write that gets ERROR has no effect.

8.2 Register map
----------------

Only 32-bit accesses to the addresses below are served.

===========  ================  ======  =========  ================================================
Offset       Name              Access  Path       Content
===========  ================  ======  =========  ================================================
0x000        ``CONFIG``        RO      fabric     [3:0] ``DOT_ROWS``, [7:4] partitions (4)
0x004        ``STATUS``        RO      handshake  engine state, see below
0x008        ``HALF_STATE``    RO      fabric     [1:0] half h writable on bit h
0x00C        ``COMMIT``        WO      FIFO       [12:0] length L (1 to 4,096), [16] last strip of
                                                  the vector, [24] half
0x010        ``BIST_CTRL``     WO      handshake  [0] start when written as 1
0x014        ``BIST_STATUS``   RO      handshake  BIST result, see below
0x018        ``W0_STRIPS``     RO      handshake  [15:0] ``w0_tlast`` beats since core reset,
                                                  modulo 2^16
0x01C        ``W1_STRIPS``     RO      handshake  [15:0] ``w1_tlast`` beats, as ``W0_STRIPS``
0x020        ``CHECK``         RW      handshake  stream check flags, see below
0x400-0x5FC  ``INDEX0``        WO      FIFO       word (offset - 0x400) / 4 of half 0
0x600-0x7FC  ``INDEX1``        WO      FIFO       word (offset - 0x600) / 4 of half 1
===========  ================  ======  =========  ================================================

Bits not listed read as 0 and are ignored on write. ``STATUS`` holds the
following fields.

=====  ==============  ==========================================================
Bits   Field           Meaning
=====  ==============  ==========================================================
[0]    idle            the engine is idle (section 8.3)
[1]    bist_busy       BIST is running
[3:2]  half_in_use     bit 2+h set while half h is ready or walked, both while BIST runs
[5:4]  buffer_ready    bit 4+n set while vector buffer n is ready
[6]    loader_filling  the loader has accepted part of a vector
[7]    next_half       the half that the next commit in walker order names
[9:8]  commit_count    commits that have left the FIFO since core reset, modulo 4
=====  ==============  ==========================================================

``commit_count`` is cleared by core reset only. A fabric reset and a BIST run
leave it as it is.

``BIST_STATUS`` holds the following fields. Bit 31 and the fail bits are
cleared by a start and by core reset.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
[15:0]   fail       bit 4p+b set when bank b of partition p failed
[17:16]  fail       bit 16+n set when vector buffer n failed
[18]     fail       set when the index SRAM failed
[30]     busy       BIST is running
[31]     done       the last run has ended, and the fail bits are valid
=======  =========  ================================================================

A write to ``BIST_CTRL`` with bit 0 clear has no effect. A run takes 2,560 to
2,570 core cycles.

``CHECK`` holds the flags of the stream checks (section 11). Both fields are
cleared by core reset. A fabric reset and a BIST run leave them as they are.

=======  ============  ==================================================================
Bits     Field         Meaning
=======  ============  ==================================================================
[3:0]    tile_count    bit p set when partition p's lane and its walker disagree on the
                       tiles of a strip (section 11.1), cleared by core reset only
[5:4]    vector_short  bit 4+n set when a strip started on vector buffer n needs more
                       beats than the buffer received (section 11.2), cleared by writing
                       1 to the bit
=======  ============  ==================================================================

A write to ``CHECK`` clears the ``vector_short`` bits written as 1 and ignores
every other bit.

8.3 Idle
--------

The engine is idle when all of the following hold in the same core cycle:

* no half is pending, ready or walked, and the index FIFO is empty,
* no vector buffer is filling or ready,
* every ring is empty, with all eight credit counters at 512,
* no descriptor or result is in flight and the result merge is empty,
* BIST is not running,
* no transfer is accepted on ``w0_``, ``w1_`` or ``vec_`` in that cycle.

A BIST start is decided in one core cycle against this condition. A handshake
read of ``STATUS`` starts only once the FIFO is empty and the half of every
commit that got OKAY is seen in use (section 8.1), so an ``idle`` of 1 read after the driver's last commit got OKAY
means that the commit's strip has ended and its results have left.

8.4 Error responses
-------------------

Every case that gets ERROR is listed below.

====  ==========================================================================================
Case  Access
====  ==========================================================================================
1     ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not zero
2     an address outside the register map
3     a write to ``CONFIG``, ``STATUS``, ``HALF_STATE``, ``BIST_STATUS``, ``W0_STRIPS`` or
      ``W1_STRIPS``
4     a read of ``COMMIT``, ``BIST_CTRL``, ``INDEX0`` or ``INDEX1``
5     a ``COMMIT`` with a length of 0 or above 4,096
6     a write to ``INDEX0`` or ``INDEX1``, or a ``COMMIT``, while the ``HALF_STATE`` bit of the
      half is 0
7     a ``BIST_CTRL`` start while the engine is not idle
8     an access to a handshake or FIFO register while the fabric's copy of the core reset is
      asserted
9     a handshake access, or a posted write waiting for FIFO room, when the core reset asserts
====  ==========================================================================================

``HALF_STATE`` reads 0 for both halves while the core is in reset and while
BIST runs, and case 6 therefore covers index writes and commits at those times.
From the OKAY of a BIST start, the slave also holds both bits at 0 until it
sees the synchronized ``half_in_use`` show the run, as it does for the half of
a ``COMMIT``. An index write or a ``COMMIT`` right behind the start therefore
gets ERROR, and a ``HALF_STATE`` read right behind it reads 0.

9 Requests That Meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
Index write or commit to a busy half        ERROR (case 6), no effect. A half is busy while pending, ready
                                            or walked, and writable again after the last walker has left it.
Commit to the half that is not next         Accepted. The half is ready but waits, and the strips run in
                                            half order.
Commit right behind index words             The commit leaves the FIFO after the words, so the half is ready
                                            only when all its words are written.
FIFO writes and walker reads on the index   Round-robin. They never meet on one half, because words go only
                                            to a half that is not in use.
BIST start while the engine is busy         ERROR (case 7), no effect.
BIST start in the cycle of a stream beat    The beat makes the engine busy, and the start gets ERROR.
Index write or commit during BIST           ERROR (case 6).
Loader and walkers on the vector buffers    They never meet. The loader writes only a free buffer, and
                                            walkers read only a ready one.
Buffer swap with walkers a strip apart      A walker moves on only after its own last strip of the vector.
                                            The loader waits, with ``vec_tready`` 0, until every walker has
                                            left the next buffer.
Reader and writer on one bank pair          The read wins and the beat waits in the write buffer, one cycle
                                            while the reader streams. A full buffer makes the write win.
                                            Nothing is seen at the ports.
Vector longer than 256 beats                The extra beats are accepted and dropped.
Vector shorter than ceil(L/16) beats        Results are not defined, and ``CHECK.vector_short`` of the buffer
                                            is set when the walkers start the strip (section 11.2).
Lane tiles that disagree with the index     ``CHECK.tile_count`` of the partition is set (section 11.1).
Port two strips ahead of a walker           ``tready`` of the port is 0 until the walker finishes the older
                                            strip (section 11.1).
Walker two strips ahead of its port         The walker starts no strip until the port ends the older one with
                                            ``tlast`` (section 11.1).
Flag set and ``CHECK`` write in one cycle   The flag stays set. The write clears only bits that were set
                                            before its cycle.
Result set still full at a strip end        The partition stops reading tiles, its ring fills, and
                                            ``tready`` of its port drops.
Two handshake accesses in a row             The second waits until the acknowledge of the first has been
                                            seen low.
Core reset during a pending access          ERROR (case 9).
Fabric reset during a pending access        The access ends with the bus reset. A ``BIST_CTRL`` start or a
                                            ``CHECK`` clear that reached the core may or may not take effect,
                                            and the order is free. The driver reads ``BIST_STATUS`` or
                                            ``CHECK`` after the reset.
Fabric reset with entries in the FIFO       Entries that leave before the core sees the reset (within 3 core
                                            cycles) take effect, and the rest are lost. The driver reads
                                            ``STATUS.commit_count`` to find which commits were taken
                                            (section 10).
Handshake read behind posted writes         The read waits until the FIFO is empty and the half of every commit
                                            that got OKAY is seen in use, then reads the core's state with
                                            those writes taken.
Fabric reset with the acknowledge high      The core drops the acknowledge, and the first request after the
                                            reset waits until it is seen low.
==========================================  ================================================================

10 Resets
=========

Each reset is asserted asynchronously and synchronized on both edges by three
flops. A domain therefore enters and leaves reset on its own clock edges. The
second flop closes the ports and the third resets the logic one edge later, so
a port is closed in every cycle in which the logic behind it is in reset. The
ports close on the second core edge after ``core_rst_n`` falls, or the third
after a metastable first sample. While they are closed ``w0_tready``,
``w1_tready``, ``vec_tready`` and ``res_tvalid`` are 0, and no transfer is
accepted. After ``core_rst_n`` rises, ``tready`` can be 1 again from the fourth
core edge, or the fifth.

While the fabric reset is asserted the slave drives ``ahb_hreadyout`` at 1 and
``ahb_hresp`` at 0, from the second fabric edge after ``fabric_rst_n`` falls
(or the third), and answers nothing. After ``fabric_rst_n`` rises, the slave
serves every access whose address phase is sampled at the fifth rising
``fabric_clk`` edge or later, counting the first edge after the rise as the
first. The bus must hold ``ahb_htrans`` at IDLE, or leave ``ahb_hsel`` low,
until then. An access at that fifth edge is served normally.

The minimum pulse on either reset is 8 fabric cycles (12.8 ns), with both clocks
running.

A core reset alone aborts the work in flight. The halves, vector buffers, rings,
credits and result sets are emptied, and the index and vector must be loaded
again from half 0 and buffer 0. On the AHB-Lite side the FIFO is emptied, and
a posted write already answered is lost. The fabric's copy of the reset
asserts at the third rising ``fabric_clk`` edge after ``core_rst_n`` falls and
ends at the third after it rises, in either case the fourth after a
metastable first sample, counting the first edge after the fall or the rise
as the first. A handshake or FIFO access whose address phase is sampled after
the edge that asserts the copy gets ERROR (case 8), up to and including the
edge that ends it. An access sampled at the edge after that is served.
The peers of a cut strip must do the following.

================  ============================================================================
Peer              Action after a core reset
================  ============================================================================
weight sender     Discard the rest of the cut strip and any later strips already started.
                  Restart with the first beat of the strip of the first new commit.
vector sender     Discard the rest of the cut vector and send it again from beat 0.
result receiver   Discard the beats received since the last ``res_tlast``. No ``res_tlast``
                  comes for the cut strip, and the next beat is beat 0 of a new strip.
driver            Read ``STATUS`` until it answers OKAY, then reload the vector and the index
                  and commit again.
================  ============================================================================

A fabric reset alone resets the slave and empties the FIFO, which discards an
uncommitted index and any commit that had not left the FIFO. Strips already
committed run to their end, and their results leave on ``res_`` as usual.
``HALF_STATE`` then shows the core's view. The commits that left the FIFO
before the core saw the reset are counted in ``STATUS.commit_count``, which the
fabric reset does not clear. The driver finds and repeats the lost ones as
follows.

#. Keep a count of the commits sent since core reset, modulo 4: each
   ``COMMIT`` that got OKAY, and a ``COMMIT`` whose transfer the fabric reset
   cut, which may or may not have been taken. A ``COMMIT`` is cut when its
   address phase was accepted and ``fabric_rst_n`` fell before the driver
   saw its response, including one that the slave answers at the first
   fabric edge after the fall. Whether a cut commit is taken depends on the
   phases of both clocks and is not given here.
#. After the fabric reset, wait until the slave serves accesses again and read
   ``STATUS``. The number of lost commits is the driver's count minus
   ``commit_count``, modulo 4: 0, 1 or 2, since at most two commits, one per
   half, can be outstanding.
#. The lost commits are the last ones counted, in their order. Take the
   driver's count back by that number, then for each lost commit, in order,
   write its half's index again and commit it again, counting it as before.
   A commit that was taken is not repeated: its strip runs to its end.

A commit that got OKAY reaches the core within 3 core cycles, before the core
sees the reset, so in practice only a cut commit is lost. The steps also
cover an answered commit that a late synchronizer sample loses.

11 Stream Checks
================

Two checks compare the streams with the index and the commits, and set flags
in ``CHECK`` (section 8.2). Neither changes the results or the order of the
strips. A flagged strip returns its 128 result beats with ``res_tlast``,
unless a missing tile stops the engine (section 11.1).

11.1 Tile count
---------------

For each partition p and each strip, the tile count check compares the tiles
that lane p mod 2 of port p div 2 carried with the live mask bits that walker
p sent for the strip (section 6). The lane's tiles in a strip are its present
beats between two ``tlast`` beats of the port, divided by 8. The port's k-th
strip since core reset is paired with the walker's k-th strip, in the half
order of section 5.2. ``CHECK.tile_count[p]`` is set in the following cases.

* The two counts of a strip differ once both sides have finished it.
* The walker has sent more live bits in a strip than the lane carried in the
  same strip, which the port has finished. The flag is set within three
  cycles of the descriptor that passes the lane's count, so that a missing
  tile cannot stop the partition without a flag.
* The lane has carried more tiles in a strip than the walker sent live bits
  for it, after the walker has finished it. The flag is set within three
  cycles of the beat that passes the walker's count.
* The lane's present beats in a strip are not a multiple of 8.

The lane's count saturates at 2,047 tiles, twice the largest legal count,
and the walker sends at most 1,024 live bits in a strip, so every difference
in count is seen. The check cannot see a mask that disagrees with
the tiles only in which of its bits are live, because the stream carries no
tile position.

For each partition the check holds at most two strips that one side has
finished and the other has not. When the port has finished two such strips,
its ``tready`` is 0 until walker p finishes the older one. When walker p has
finished two strips that the port has not yet ended, the walker starts no
further strip until the port ends the older one. On legal streams neither
wait can last, since the side that is behind needs nothing from the side that
is ahead.

Once any ``tile_count`` bit is set, the check no longer holds any port or
walker, until core reset, so a flagged stream cannot hold a healthy lane
behind it. The flagged partition's strips are no longer paired. Each other
partition's strips are paired as before until its port or its walker
finishes a third strip ahead of the other side, which the check cannot
record. From then on that partition is no longer paired, and no flag is set
for it, until the core reset that the driver applies (section 11.4). The partition takes
its tiles in ring order, so one extra or missing tile shifts every later strip
of that partition. Its rows of the flagged strip and of every later strip
(result beats 32p to 32p+31) are not valid.

A missing or partial tile can stop the engine until core reset. The partition
waits for a tile that does not come, and the result merge, which takes the
partitions' beats in order, then stops the results of every partition. The
flag is set before that stop. Where the lane is short by a few tiles, the
walker still ends the strip and the counts differ there. Where it is short
by more tiles than the walker's descriptor credits cover, the walker cannot
end the strip, and the descriptor that passes the lane's count sets the
flag.

11.2 Vector length
------------------

The vector length check keeps the number of beats written into each vector
buffer, at most 256, from the buffer's last beat. When walker p starts a strip,
it compares ceil(L/16), with L from the strip's commit, with the count of its
buffer, and sets ``CHECK.vector_short[n]`` for buffer n when ceil(L/16) is
larger. The check judges L, whether or not a live column lies beyond the
vector. The results of the flagged strip are not defined. Later strips are not
affected.

While ``vector_short[n]`` is set, the loader does not start to fill buffer n,
and ``vec_tready`` is 0 when buffer n is the next to fill. Every strip that
sets the bit therefore used the same vector, and a clear cannot hide a later
short vector in the same buffer. Once its strips have ended, a held buffer is
not ready (``STATUS.buffer_ready`` is 0), so it does not keep the engine from
idle, and the hold lasts through BIST.

11.3 Outcomes
-------------

The table gives the outcome of the checks wherever they meet other events.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
Error in the last strip of a vector         As in any strip. The walkers still move to the other buffer after
                                            it.
Error in an empty strip                     A strip without a live tile for partition p counts 0. A present
                                            beat on p's lane in that strip sets ``tile_count[p]``.
Errors on both lanes or both ports at once  Each partition's bit is set. Several bits can be set in one cycle.
Both checks in one strip                    Both fields are set.
Port several strips ahead of its walker     The port's ``tready`` is 0 once it has finished two strips that
                                            the walker has not (section 11.1). The other port is not held.
BIST                                        BIST starts only while the engine is idle. The check keeps its
                                            counts through the run, so a strip that a port ended before the
                                            run is paired with the first strip committed after it. The flags
                                            stay as they are.
Extra tile with no later strip              The tile stays in the partition's ring, so the engine is not idle
                                            (section 8.3) and BIST cannot start until core reset.
Core reset alone, in mid-strip              ``CHECK`` and every count are cleared. The weight sender restarts
                                            with the strip of the first new commit (section 10), which is the
                                            first strip paired.
Fabric reset alone, in mid-strip            No effect on the checks or on ``CHECK``. A lost commit is written
                                            again in its place in the order of the strips (section 10), so
                                            the pairs stay as they were.
First access after a core reset             A ``CHECK`` read served after the fabric's copy of the reset ends
                                            reads 0.
First access after a fabric reset           A ``CHECK`` read at the fifth fabric edge reads the current flags.
                                            A fabric reset neither sets nor clears them.
``CHECK`` write cut by a fabric reset       The clear may or may not have taken effect. The driver reads
                                            ``CHECK`` after the reset, and a set bit covers every strip since
                                            the last read that showed it clear.
==========================================  ================================================================

11.4 Driver
-----------

A strip's tile count is decided once the strip's last result beat has left
and both ``W0_STRIPS`` and ``W1_STRIPS`` count its ``tlast`` beat. Its vector
length is decided before its first result beat. The driver reads ``CHECK``
after each strip is decided, and also whenever a strip's results are overdue,
since a missing tile can stop the results (section 11.1). A strip of 1,024
tiles on one lane takes about 9.1 us, and its 128 result beats follow within
about 0.3 us. The driver acts on a flag as follows.

#. ``tile_count[p]`` set: the first flagged strip is one of those decided
   since the last read that showed the bit clear, or a later one, since a
   later strip can be paired while an earlier one's results still wait.
   Discard partition p's rows
   of those strips and of every later one. Apply a core reset, load the vector
   and index again, and commit again from the oldest of those strips. The
   weight sender restarts with that strip (section 10).
#. ``vector_short[n]`` set: a strip that used the vector in buffer n had
   too short a vector, and the loader holds buffer n. Discard the results of
   the strips that used that vector, write 1 to the bit, and commit those
   strips again with a vector of at least ceil(L/16) beats.

