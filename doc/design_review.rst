=========================
GEMV Engine Design Review
=========================

1 Review
========

The plan was reviewed before design work began, from the requirements and the
plan alone. Each finding is a concrete case worked through the plan, with a
recomputed budget where one applies. A second review of the plan added six
more cases (C1 to C6). A reading of the RTL against *GEMV Engine Interface*
after release 1.2 found four more (F1 to F4). The testbench was extended to
show F1 and F2 failing on release 1.2, and release 1.3 fixes both in metal.
Release 2.0 adds stream checks for F3 and F4 (*GEMV Engine Interface*,
section 11), whose design was reviewed in the same way before its RTL was
written, which added four more cases (D1 to D4). Two cases in the RTL of
release 3.0 (G1 and G2) have fixes in the RTL and testbench runs of their own.
Every finding has a fix, and the design in *GEMV Engine Specification*
includes them all.

2 Findings
==========

The table lists each finding, its fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - When the reader pauses, the writer can get two tiles ahead and reach the
       pair being read. About 8 accepted beats are in flight, the partition
       held only 2, and an accepted beat cannot be held. Beats were therefore
       lost, or the lane slowed to a fifth.
     - high
     - Credits count the free beats of the 64-slot ring (512) and return with
       each tile read, so an accepted beat always has a slot and the ring is
       the only buffer. The pair arbitration was reworked later under C4.
     - stalls, and the beat-to-bank latency assertion
   * - R2
     - With back-to-back strips a partition kept its accumulators until the
       merge reached it, up to 128 cycles after the strip end for partition 3.
       At 25% density this gave 8.5 cycles a tile.
     - high
     - A result register set of 64 x 28 bits per partition is loaded in one
       cycle at the strip end. A fresh flag per accumulator makes the next
       strip's first update write.
     - workload, sparse, stalls
   * - R3
     - The last strip of a token is dense for partitions 0 and 1 and sparse for
       2 and 3, so walkers 2 and 3 reach the next token about 7,700 cycles
       early. One shared buffer swap gave them the wrong x or let the loader
       overwrite a buffer in use, and the index halves had the same fault.
     - high
     - Each walker tracks its own vector buffer and index half. A buffer or
       half is ready when filled and free when the last walker leaves it. The
       loader and the bus write only free ones, and a write to a busy half gets
       ERROR.
     - sparse, lanes, index_busy
   * - R4
     - With padded lanes, a partition with 512 live tiles beside one with 128
       needed 3,072 zero lane halves stored in HBM and streamed.
     - high
     - Each lane is packed on its own, and an empty lane half is marked by
       ``tkeep``. Framing follows the index.
     - lanes
   * - R5
     - A partition whose index words are all zero sent no last flag, and the
       merge waited forever. An early last live column and stale masks beyond a
       short vector failed the same way.
     - high
     - After the last configured column every walker sends an end descriptor,
       with an empty mask if needed. Masks beyond that column are ignored, and
       a partition without tiles returns 64 zero rows.
     - lanes, short_vector
   * - R6
     - A core reset during a pending AHB-Lite access left the bus waiting, and
       a stale request could run after the release. A short fabric reset with
       the acknowledge high completed the next access without performing it.
     - high
     - Each side receives a synchronized copy of the other reset. A pending
       access ends with ERROR at core reset, and no request starts before the
       acknowledge has been seen low.
     - core_reset, fabric_reset
   * - R7
     - A core reset just before an edge with ``tready`` still high took a beat
       during reset. The sender then resumed mid-strip, and the weights paired
       with the wrong descriptors.
     - high
     - No core port accepts a transfer in reset. A core reset aborts the work
       and every stream restarts at a strip boundary, with the peers' actions
       for a cut strip specified.
     - core_reset
   * - R8
     - A BIST start with tiles in the rings ran March C- over live data and
       competed for the bank pins.
     - medium
     - BIST starts only while the engine is idle, and otherwise gets ERROR. The
       streams hold ``tready`` low while it runs, and the ring pointers and
       index flags are cleared at its end.
     - bist
   * - R9
     - Loading 128 index words through a handshake of about 16 ns each took 2.1
       us, longer than a strip's compute below about 23% density.
     - medium
     - Index writes are posted through an asynchronous FIFO with Gray-coded
       pointers at one word per fabric cycle, about 206 ns a strip.
     - sparse
   * - R10
     - The first split of the IR budget gave the top too little. At about 1.9
       W/mm2 (1.25 times the peak load) the top dropped about 3.2% with one
       feed point per bump and 1.5% with points under each pad, while a
       partition needs about 0.25%.
     - medium
     - The split is 2.5% for the top and 0.5% for a partition, which is 2.0%
       and 0.4% at the simulated load. Bumps feed at the points under their
       pads, and M8 and M9 are dense over the partitions.
     - IR sign-off at both levels, functional and shift loads
   * - C1
     - Partition 0 has 1 live tile per strip and partition 1 has 1,024 on the
       same port. Lane 0 filled its ring with tiles of strips it could not
       start yet. The shared ``tready`` then stayed low, and partition 1 never
       got the rest of strip 0.
     - high
     - Both lanes of a port start each strip on the same beat. The shorter lane
       is filled with empty halves, and ``tlast`` marks the strip's last beat.
     - lanes
   * - C2
     - One vector serves four strips, and the next token's vector becomes ready
       during strip 0. Nothing said when a walker leaves its buffer, so strip 1
       could use the next token's x without any error.
     - high
     - The commit carries a bit for the last strip of the vector, and a walker
       keeps its buffer until it finishes such a strip.
     - short_vector
   * - C3
     - While the walkers kept the index SRAM busy, the last words of an index
       waited in the FIFO and the commit overtook them through the handshake. A
       walker then read an old mask and took the wrong number of tiles, and
       every later strip was wrong.
     - high
     - The commit travels through the same FIFO behind the words, and the half
       becomes ready when it leaves. Writes to the half are refused from the
       commit on.
     - index_busy
   * - C4
     - With the weights loaded before x the rings were full, and each freed
       slot was rewritten while the next tile of the same pair waited for the
       write. The rate settled at 24 cycles per two tiles.
     - high
     - The bank pairs alternate on every beat and the read has priority. A
       4-entry write buffer holds a beat that meets the reader, and only a full
       buffer makes the read wait.
     - prefetch (``tile_interval`` at most 8.2)
   * - C5
     - A fabric reset alone during a 4,096-element strip returned the vector
       length held in the slave to its reset value. The walkers ended the strip
       early or missed its end, and later strips took the leftover tiles.
     - high
     - The length is copied into the core with each commit. A fabric reset
       alone lets committed strips finish and discards an uncommitted index.
     - fabric_reset
   * - C6
     - ``core_rst_n`` asserted 100 ps before a core edge dropped ``tready`` in
       mid-cycle through the asynchronous synchronizer output. The HBM
       controller, still running, could count the beat in some registers and
       not in others, and ``res_tvalid`` had the same fault.
     - high
     - Both edges of each reset are synchronized to its own clock, and that one
       signal drives the port gating and the logic, so the ports change only at
       clock edges.
     - core_reset, and the structure of the reset synchronizer
   * - F1
     - After reset, with the engine idle, a ``STATUS`` read in the transfer
       right after a ``COMMIT`` that got OKAY reached the core before the
       commit left the FIFO. It read idle 1 and the old ``next_half``
       (0x01 or 0x81) at every phase tried, so a driver that polls idle for
       the end of its work stopped early.
     - high
     - A handshake request rises only when the FIFO is empty, no push is
       completing and every commit is seen in use, the condition that the
       BIST start already checked. Release 1.3, in metal.
     - index_busy (twelve phases)
   * - F2
     - After a fabric reset that met two commits, the driver could not tell
       which the core had taken. ``HALF_STATE`` and ``STATUS`` showed both
       halves free once their strips ended, so repeating the commits ran two
       strips twice and took later strips' tiles, and not repeating them
       could lose a strip.
     - high
     - ``STATUS[9:8]`` counts the commits that left the FIFO since core
       reset, modulo 4, and *GEMV Engine Interface*, section 10, gives the
       driver's steps with it. Release 1.3, in metal.
     - fabric_reset (sixteen reset times after two answered commits, and
       reset times that cut the second commit)
   * - F3
     - One extra tile on a weight lane in a strip, or a mask that disagrees
       with the tiles sent, shifts every later strip of that partition.
       ``res_tlast`` and ``W0_STRIPS`` stay right, and nothing flags it.
     - medium
     - A tile count check for each partition pairs the lane's strips, framed
       by ``tlast``, with its walker's strips, and sets
       ``CHECK.tile_count[p]`` when the counts differ, early where a tile is
       missing. It holds at most two finished strips of the side that is
       ahead and makes that side wait beyond. Release 2.0, 188 flops against
       an estimate of about 100, since each partition keeps two finished
       strips and both running counts at full width. A mask that disagrees
       only in which bits are live is not seen.
     - tile_count (36 fault cases: extra tile, missing tile and mask count on
       each lane, in the first, a middle and the last strip, at both
       densities; 4 partial tiles; 2 wait cases), and every functional run
       reads ``CHECK`` as 0 at each idle check and at its end
   * - F4
     - A vector shorter than ceil(L/16) beats, which *GEMV Engine
       Interface*, section 4, leaves undefined, gives results from stale
       buffer contents, and nothing flags it.
     - low
     - Each buffer keeps the index of its last beat, and each walker compares
       its strip's last column with it at the strip's start and sets
       ``CHECK.vector_short[n]``. Release 2.0, 18 flops against an estimate
       of about 19.
     - vector_length (one beat short, many beats short, the shortest legal
       vectors, 256 and 258 beats, clears, outcomes)
   * - D1
     - With the check holding a port at two strips ahead, a missing tile on
       lane 0 stopped partition 0, the merge then stopped partition 1's
       results, walker 1 could not finish its strip, and port 0 stayed held
       for lane 1 with the strip that partition 0 needed behind it. Nothing
       moved until core reset.
     - high
     - Once any ``tile_count`` bit is set, no check holds a port or a walker.
       The interface states that a missing tile can stop every partition's
       results until core reset.
     - tile_count (missing tile on lane 0 of ``w0`` with the port two
       strips ahead of walker 1, every beat taken after the flag)
   * - D2
     - A missing or partial tile in the last strip sent stopped the engine
       before the strip's results left, so the driver, which read ``CHECK``
       only after each strip's results, never read it.
     - high
     - The driver also reads ``CHECK`` when a strip's results are overdue
       (*GEMV Engine Interface*, section 11.4). The flag is set before the
       stop. A lane a few tiles short still lets the walker end the strip,
       where the counts differ. A lane short by more tiles than the
       descriptor credits cover stops the walker, and the descriptor that
       passes the lane's count sets the flag.
     - tile_count (a lane cut after its first tile in the last strip, with
       15 live columns left, read on a time-out)
   * - D3
     - A second short vector in the same buffer set ``vector_short`` again
       before the driver's clear of the first one arrived, and the clear hid
       it.
     - medium
     - While ``vector_short[n]`` is set, the loader does not fill buffer n
       again, so every strip that sets the bit used one vector.
     - vector_length (a second vector waits for the clear)
   * - D4
     - The interface said a ``CHECK`` read after a fabric reset shows the
       flags as before it, though the core runs on and can set one during
       the reset. A ``CHECK`` clear cut by a fabric reset was not described.
     - low
     - Both outcomes stated in *GEMV Engine Interface*, sections 9 and 11.3.
     - tile_count (an extra tile sent during a fabric reset, ``CHECK`` read
       as the first access after it)
   * - G1
     - The result port ran at four fifths of its rate. The result credit loop
       is 5 core cycles and a partition held 4 credits, so with every result
       ready and ``res_tready`` at 1 a strip's 128 beats took 156 cycles.
     - medium
     - ``RES_DEPTH`` is 5, so each partition can send a beat every cycle and
       the 128 beats leave in 128 consecutive cycles.
     - result_rate
   * - G2
     - An index write right behind a BIST start could get OKAY. The core's
       ``in use`` flag rises a core cycle after the start's acknowledge, and
       the two cross in separate synchronizers, so the slave could see the
       acknowledge before the halves were in use.
     - medium
     - The slave holds both halves not writable from the start's OKAY until
       the synchronized ``in use`` flags show the run, as after a ``COMMIT``.
     - bist_back_to_back, with the ``in use`` flag delayed by a core cycle in
       simulation (``+late_in_use``)


3 Covering Runs
===============

The testbench runs named above exercise the following cases, and each checks
the results against the reference model.

=================  ==================================================================
Run                Content
=================  ==================================================================
workload           four dense strips, with the ``tile_interval`` figure and the
                   activity for power
sparse             10% density, token boundaries and back-to-back strips
lanes              unequal and empty lanes, an empty partition and an empty strip
short_vector       a vector of 1,000 elements and several strips per vector
stalls             result back-pressure and descriptor delay
core_reset         core reset in mid-strip on each port and during an index write,
                   and an access in the first cycle after it
fabric_reset       fabric reset with the acknowledge high and in mid-strip, the
                   first access after it, and recovery by ``STATUS.commit_count``
                   from a reset that meets two commits
index_busy         index writes and a commit to a busy half, a commit right
                   behind its words, and ``STATUS`` read right after a commit
bist               BIST started in mid-strip and when idle
prefetch           rings filled before x and the index arrive
tile_count         extra, missing and partial tiles and disagreeing masks on each
                   lane, and the two wait rules of the tile count check
vector_length      short and legal vectors, clears, and the checks' outcomes at
                   resets and BIST
result_rate        the result port's rate with every result ready and ``res_tready``
                   held at 1
bist_back_to_back  an index write, a ``HALF_STATE`` read and a ``COMMIT`` right
                   behind a BIST start at ten phases of the core clock; a build
                   with ``LATE_IN_USE`` and ``+late_in_use`` delays the in-use
                   flag by a core cycle
=================  ==================================================================

The bench runs at most twelve runs, so core_reset and fabric_reset share
one run, as do stalls and result_rate, and index_busy, bist and
bist_back_to_back. Each test of a run starts from a fresh
reset of both domains. Every functional run reads ``CHECK`` at each idle
check and at its end and fails unless it reads 0.
