=========================
GEMV Engine Specification
=========================

1 Design
========

The engine computes y = Wx for one strip of 256 rows of an INT8 weight matrix
W and an INT8 vector x of up to 4,096 elements. It is built in ASAP7 for a
1 GHz core clock and is placed 16 times on the chip, once for each pair of
HBM4 channels. Release 3.0 is the 1 GHz grade, a drop-in for the 900 MHz
grade of release 2.0 with the same outlines, pins, ports and port budgets
(section 4.3).

W is cut into tiles of 16 x 16 weights. A strip therefore has 16 block rows and
up to 256 columns of tiles. The 16 rows of weights inside one tile are called
its tile rows. A block index holds one bit per tile, and only the live tiles
are streamed in, packed, on two 512-bit weight ports. Zero tiles cost neither
bandwidth nor cycles. For a vector of length L the engine returns each row of
the strip as a 28-bit two's complement value, sign-extended to 32 bits at the
ports.

::

    y[n] = sum over k < L of W[n][k] * x[k]        n = 0 ... 255

The design has two levels. The top, ``gemv_engine``, holds the ports, the
vector and index memories, the index walkers, the weight distribution, the
result merge, the AHB-Lite register file and the test logic. It contains four
instances (``u_part0`` to ``u_part3``) of one hardened partition,
``gemv_part``. Partition p owns output rows 64p to 64p+63, which are block rows
4p to 4p+3. The top instantiates the partition without parameter overrides.

The sizing parameter ``DOT_ROWS`` is the number of 16-wide dot-product rows in
a partition, and it moves the size of the design most. At its planned value of
2 a partition retires one live tile every 8 cycles. A value of 1 is accepted
at half throughput. The package ``gemv_pkg`` holds the constants below.

===============  =====  ==========================================================
Constant         Value  Meaning
===============  =====  ==========================================================
``DOT_ROWS``     2      dot-product rows per partition (1 accepted)
``PARTS``        4      partitions
``RING_SLOTS``   64     tile slots in a partition's weight ring
``DESC_DEPTH``   4      entries of a partition's descriptor FIFO
``RES_DEPTH``    5      entries of the top's result FIFO for each partition
``SCAN_CHAINS``  16     scan chains at each level
===============  =====  ==========================================================

2 Data Flow
===========

The table gives the path of each kind of data through the engine.

===========  ======================  ==============================================  ===========================
Data         Source                  Path                                            Destination
===========  ======================  ==============================================  ===========================
Weights      ``w0_``, ``w1_`` (S)    port register, lane register, top output        weight banks of partition p
                                     register, partition input register
Vector x     ``vec_`` (W)            vector loader                                   free vector buffer
Index        AHB-Lite (N)            posted write FIFO into the core clock           free index half
Descriptors  walker p                x slice read, two top stages                    descriptor FIFO of p
Results      partitions              result FIFOs, merge in row order                ``res_`` (W)
===========  ======================  ==============================================  ===========================

2.1 Weight Stream
-----------------

Each 512-bit weight beat carries two 256-bit lanes, and each lane feeds one
partition. The lane map is fixed.

=======  ====  =================  =========
Port     Lane  Bits of tdata      Partition
=======  ====  =================  =========
``w0_``  0     [255:0]            0
``w0_``  1     [511:256]          1
``w1_``  0     [255:0]            2
``w1_``  1     [511:256]          3
=======  ====  =================  =========

A lane carries the live tiles of its partition in index order, column by column
and by ascending block row within a column. A tile takes 8 beats, and beat j
holds tile rows 2j and 2j+1. A lane with no data in a beat is marked empty by
``tkeep`` and is neither padded nor stored. Both lanes of a port start each
strip on the same beat, and the shorter lane is filled with empty halves.
Without this alignment a sparse lane could fill its ring with tiles of strips
that its walker cannot start yet, and the shared ``tready`` would then starve
the dense lane. The partition counts its tiles from its descriptors, so the
framing follows the index. The lane format, ``tkeep``, ``tlast`` and the empty
strip are given in *GEMV Engine Interface*, section 3.

The ring of a partition is the only buffer on the weight path. Once a beat is
accepted there is no stall, because the top accepts a beat only when its lane
holds a credit. Each lane has a credit counter that counts free beats of the
ring. It starts at 512 (64 slots of 8 beats), drops by one for each present
lane beat and rises by 8 for each slot that the partition frees. A port's
``tready`` needs a credit on both of its lanes. Because the credit loop of
about 8 to 10 cycles is far below 512 beats, credits do not limit the rate
while the ring drains.

A beat is written to its bank at most 6 core cycles after it is accepted at the
port, which is the bound on which the HBM controller sizes its credits. The
path is pipelined as follows.

=====  =========================  ================================================
Edge   Register                   Location
=====  =========================  ================================================
0      port register              south strip, at the ``w0_`` or ``w1_`` pins
1      lane register              south strip, beside the keep-out
2      top output register        at the partition's south edge
3      partition input register   partition, at the ``wt_`` pins
4      bank pin register          partition, at the bank pins (write buffer bypass)
5      bank write                 the macro samples its registered pins
6      bank write, delayed        after one cycle in the write buffer
=====  =========================  ================================================

A beat that does not meet the reader is written at edge 5. A beat that meets
the reader on its pair while the reader streams waits one cycle and is written
at edge 6 (section 2.2.2). For partitions 1 and 3 the step from the lane
register to the top output register runs about 140 um north on M7, which fits
one cycle with repeaters (estimate).

2.2 Partition
-------------

2.2.1 Ring and bank layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four 256x128 weight banks run as a ring of 64 tile slots of
8 beats. Banks 0 and 1 form pair A, and banks 2 and 3 form pair B. Beat j
(0 to 7) of slot k is stored in pair (j mod 2) at address 4k + (j div 2), with
tile row 2j in the first bank of the pair and tile row 2j+1 in the second. A
tile therefore lands in the banks as follows.

======  ====  ===================  ===========
Bank    Pair  Tile rows            Beats
======  ====  ===================  ===========
0       A     0, 4, 8, 12          0, 2, 4, 6
1       A     1, 5, 9, 13          0, 2, 4, 6
2       B     2, 6, 10, 14         1, 3, 5, 7
3       B     3, 7, 11, 15         1, 3, 5, 7
======  ====  ===================  ===========

The four banks hold 16 KiB, which is 64 tiles of 256 bytes. The write and read
pointers count beats and slots modulo 64 slots.

2.2.2 Arbitration
~~~~~~~~~~~~~~~~~

Each cycle the reader (the dot-product rows) and the writer use disjoint pairs.
The reader has priority. Writes pass through a write buffer of 4 entries, which
is bypassed when it is empty and the pair is free. When the buffer is full the
write wins and the read waits one cycle. Both sides step to the other pair on
every beat. While the reader reads every cycle, a write therefore waits at most
one cycle, and after one such wait the two sides stay out of phase. A pause of
the reader can bring them into phase again, and the write buffer absorbs the
difference. With ``DOT_ROWS`` at 1 the reader needs a pair only every other
cycle and takes it in the cycle that the writer leaves free.

The arbiter decides the read in the arbitration cycle and registers the read
address in the bank pin register. The macros see registered pins only, and the
50 ps address setup is met from a register next to the macro (estimate). A tile
is read only after all 8 of its beats are in the banks. After the eighth beat
of a tile has been read, the partition pulses ``wt_credit`` once.

2.2.3 Sequencer and dot-product rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors arrive in a FIFO of ``DESC_DEPTH`` entries. For each live bit of a
descriptor's mask, in ascending order, the sequencer takes the next tile of the
ring. Tile row i of a tile in block row 4p+r updates local output row 16r+i.

With ``DOT_ROWS`` at 2, row 0 takes tile row 2j and row 1 takes tile row 2j+1,
one beat a cycle and 8 cycles a tile. With ``DOT_ROWS`` at 1 one row takes both
rows of a beat over two cycles, 16 cycles a tile. Each row multiplies 16 signed
weights by the 16 signed elements of the x slice and sums the products in a
pipeline of about four stages. A product lies between -16,256 and 16,384, so
the sum of 16 lies within 20 bits.

2.2.4 Accumulators
~~~~~~~~~~~~~~~~~~

Each partition has 64 signed accumulators of 28 bits, one per output row, each
with a fresh flag. The first update of a row in a strip writes the row sum,
sign-extended, instead of adding it. Later updates add modulo 2^28. The same
row can be updated every 8 cycles when consecutive tiles share a block row. The
accumulate loop therefore closes in fewer than 8 cycles.

The width follows from the longest vector. Over 4,096 elements the sum lies
between 4,096 x (-16,256) = -66,584,576 and 4,096 x 16,384 = 2^26. A signed
27-bit value reaches only 2^26 - 1, so 28 bits are needed, and no vector of the
specified length wraps.

2.2.5 Strip end and result drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end descriptor (last set, mask 0) closes the strip. When its turn comes and
every earlier update has retired, the 64 accumulators are copied into a result
register set in one cycle and every accumulator is marked fresh. A row that was
not updated in the strip copies 0. Compute then goes on with the next strip
while the result set drains to the top in 32 beats of two rows, against
``RES_DEPTH`` credits (section 2.3.4). If the result set still holds an
undrained strip at the next strip end, the copy and further tile reads wait. A
partition without a live tile in a strip returns 64 zero rows.

2.3 Top
-------

2.3.1 Block index and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The index SRAM (256x32) has two halves of 128 words, each holding one strip.
Each word holds the 4-bit masks of 8 columns for one partition. The index is
written through the AHB-Lite window, and each write is posted through an
asynchronous FIFO of 8 entries with Gray-coded pointers at one word per fabric
cycle. The commit of a half travels through the same FIFO behind the words. It
carries the strip's vector length (1 to 4,096) and a bit that marks the last
strip of the current vector. The half becomes ready on the core side when the
commit leaves the FIFO, and the walkers use the length copied from it. From the
commit on, writes and commits to that half are refused until every walker has
left it. The halves are used strictly in the order 0, 1, 0, 1 from reset or
from the end of BIST. A commit to the half that is not next waits until the
other half has been walked.

A strip's index takes 128 words and a commit with one wait state, 130 fabric
cycles or 208 ns. That is 208 core cycles at 1 GHz and 187 at 900 MHz.

2.3.2 Vector buffers
~~~~~~~~~~~~~~~~~~~~

The vector loader writes x into two 256x128 buffers, used in the order 0, 1, 0.
It fills the next buffer only when that buffer is free, and ``vec_tlast`` marks
it ready. Beats beyond 256 are accepted and dropped. A walker keeps its buffer
until it finishes a strip whose commit carried the last-strip bit, and then
moves to the other buffer. A buffer is free when all four walkers have left it.

2.3.3 Walkers
~~~~~~~~~~~~~

Each partition has its own walker, and a sparse partition does not wait for a
dense one within a strip. A walker starts a strip when its next half is ready,
its vector buffer is ready and the tile count check does not hold it (section
2.3.6). With ncols = ceil(L/16) it reads the masks of
columns 0 to ncols-1 and ignores the rest. For each column with a non-zero mask
it reads vector word c, zeroes the elements at or beyond L (which can only lie
in the last column), and sends the mask and the x slice as a descriptor. After
the last column it sends the end descriptor, and then leaves the half, and the
buffer if the strip was the last of its vector. Walkers may therefore be up to
one strip apart. A descriptor needs a descriptor credit. The path from the x
slice read to the partition's FIFO has two top pipeline stages.

The walkers reach the index SRAM and the vector buffers through round-robin
arbiters. Because a descriptor with a live bit holds at least 8 cycles of work,
the four walkers need at most one vector read every two cycles from a
single-port buffer, and ``DESC_DEPTH`` of 4 covers a credit loop of up to 32
cycles.

2.3.4 Result merge
~~~~~~~~~~~~~~~~~~

Each partition drains into a FIFO of ``RES_DEPTH`` entries at the top, and each
pop returns a credit. The merge takes partitions 0 to 3 in turn, 32 beats each,
so a strip leaves on ``res_`` as 128 beats in ascending row order, with
``res_tlast`` on beat 127.

The result credit loop is 5 core cycles. The partition spends a credit and
registers its valid, the top registers the beat and writes it into the FIFO,
the merge pops it and registers the credit, and the partition adds the credit
at the next edge. Five credits therefore let each partition send a beat every
cycle, and while ``res_tready`` is held at 1 the 128 beats of a finished strip
leave in 128 consecutive cycles.

2.3.5 AHB-Lite slave and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on the fabric clock and holds the control, status and
BIST registers and the index window. Three structures cross between the fabric
and core clocks:

* the index FIFO, for index words and commits,
* a four-phase request and acknowledge handshake, for the other core-side
  registers, with data held stable while the request is high,
* the ``in use`` flag of each index half, which the core holds high for at
  least 4 core cycles (4.4 ns, more than two fabric periods) so that the fabric
  sees it.

The ``in use`` flags cross in a synchronizer of their own, apart from the FIFO
and the acknowledge. The slave therefore keeps a committed half pending, and
both halves from the OKAY of a BIST start, until it sees the flags show the
strip or the run. Until then index writes and commits to those halves get
ERROR and a handshake request waits.

A new request starts only after the acknowledge has been seen low. The register
map and every response are given in *GEMV Engine Interface*, section 8.

2.3.6 Stream checks
~~~~~~~~~~~~~~~~~~~

Two checks at the top flag streams that disagree with the index or the
commits (*GEMV Engine Interface*, section 11). Both sit where the information
is, so the partition is unchanged.

* The tile count check has one unit for each partition. It counts the
  lane's present beats between the port's ``tlast`` beats from the port
  register, and the live mask bits of the walker's descriptors, one edge
  late so that the vector arbiter's grant path does not reach it. Each unit
  keeps one finished strip of the side that is ahead and parks a second in
  that side's own counter, then holds the port's ``tready`` or the walker's
  next strip start. The lane count is 14 bits of beats, saturating, and the
  walker count 11 bits of tiles.
* The vector length check keeps the index of the last beat of each vector
  buffer (8 bits each). A walker compares its strip's last column with it at
  the strip start.

The flags are read and cleared through the register handshake, as
``CHECK``. Together the checks take 215 flops at the top (188 for the tile
count units, 18 for the vector length check and 9 for the register path and
the registered ``tlast``), against an estimate of about 120, and the top's
synthesized netlist grows from 17,014 to 18,543 cells.

3 Memories and BIST
===================

All macros are placed behind the wrappers ``sram_256x128`` and
``sram_256x32``. The engine has 19 macros.

==============  ===============  ===========================  ===============
Instance        Macro            Count                        Level
==============  ===============  ===========================  ===============
weight banks    fakeram_256x128  16 (4 per partition)         ``gemv_part``
vector buffers  fakeram_256x128  2                            ``gemv_engine``
block index     fakeram7_256x32  1                            ``gemv_engine``
==============  ===============  ===========================  ===============

The macros are single-port. fakeram_256x128 measures 16.72 x 84.0 um and
fakeram7_256x32 8.36 x 42.0 um. Both have their pins on M4 along the left edge
and obstruct M1 to M4. The kit gives one typical view, with a synchronous read
of 218 ps and 50 ps of setup and hold, which the constraints scale to each
corner by the kit's own cells (section 4.2). Every timing figure that rests
on the macros is therefore an estimate. The kit's model of fakeram_256x128 ORs writes
into the array and fakeram7_256x32 ships as a stub, and the project simulates
its own models instead. Read data appears after the edge that samples a read
and holds until the next access. A write leaves the read data unchanged. The
macros idle in shift and capture, because every macro's ``ce`` is held low
while ``test_mode`` is 1.

Memory BIST runs March C- on the core clock, in each partition for its four
banks and in the top for its three macros, all at once. It is started and read
through AHB-Lite, only while the engine is idle. The elements are the
following, with all-zero and all-one words as the two backgrounds.

=======  ==========  ================
Element  Order       Operations
=======  ==========  ================
M0       any         write 0
M1       ascending   read 0, write 1
M2       ascending   read 1, write 0
M3       descending  read 0, write 1
M4       descending  read 1, write 0
M5       any         read 0
=======  ==========  ================

The 10 operations per word take 2,560 cycles on 256 words, 2.56 us at 1 GHz.
While BIST runs, every stream's ``tready`` is 0 and the index FIFO is not read.
At the end the ring pointers, write buffers, sequencers, credits, index half
flags, vector buffer flags and walker pointers are cleared, and the result of
each macro is reported.

4 Clocks
========

The clocks are listed below. Their names are fixed because the sign-off limits
use them.

====================  ==============================  ========  ================================================
Clock                 Port                            Period    Used by
====================  ==============================  ========  ================================================
core_clk              ``core_clk`` (top), ``clk``     1.000 ns  datapath, macros, core side of the crossings
                                                                (1.111 ns in the 900 MHz grade)
fabric_clk            ``fabric_clk``                  1.6 ns    AHB-Lite slave, asynchronous to core_clk
test_clk0 to 3        ``test_clk0`` to ``test_clk3``  10 ns     shift and capture, rising edges at 0, 2.5, 5 and
                                                                7.5 ns
test_clk              ``clk`` (partition)             10 ns     the partition in shift and capture
====================  ==============================  ========  ================================================

Six clock muxes (``clock_mux``, selected by ``test_mode``) sit in the top. In
test mode ``u_clk_core`` and ``u_clk_fabric`` give ``test_clk0`` to the top's
core and fabric logic, and ``u_clk_part0`` to ``u_clk_part3`` give
``test_clkN`` to partition N. Each partition therefore has one clock port, which
its constraints name ``core_clk`` in mode func and ``test_clk`` in shift and
capture. Clock gates are ``clock_gate`` wrappers around ICGx1_ASAP7_75t_R, with
``scan_en`` as test enable, and synchronizers are ``sync_2ff`` wrappers.

4.1 Clock Skew Between Levels
-----------------------------

Each level times its side of a partition pin against the partition's port
budgets, which count from the mean clock arrival at that level's registers.
A difference between the insertion delay of a top register and that of the
partition register at the other end of the same path is seen only when both
levels are timed together. Skew is taken as the capture register's insertion
delay minus the launch register's, with the late arrival on one side and the
early arrival on the other, so that it includes the 5% derates.

The top's tree is therefore balanced to the partitions. Each partition's
views carry the mean insertion of its registers at each corner, by the slew
at its clock port (``gemv_part_CORNER.insertion``). After the tree is
built, chains of delay cells ahead of each partition's clock mux set the
partition's registers on the top's registers, in func and on each test
clock, and the timing ECO grows the chains again on extracted wires. Each
clock mux takes its clock on one net, so that a port's reference register
and its capture register reach the mux the same way. ``make insertion``
reports the top's registers against the partitions' by mode and corner,
with extracted parasitics on the routed levels; they lie within 10 ps at
SS and FF in every mode.

The budgets leave the other level an external share E of each cycle at a
pin: the input or output delay less any phase offset between the clocks of
the two sides. In func E is 40% of the core period for inputs and 60% for
outputs, 400 ps and 600 ps at 1 GHz (444 ps and 667 ps at 900 MHz). In
shift and capture a functional port keeps 500 ps of its 8000 ps beyond the
7.5 ns offset. A partition's ``scan_in`` keeps 1000 ps of its 6000 ps beyond
the 5 ns at which the lockup latch of partition 0 opens, and ``scan_out``
keeps all of its 3000 ps. In func every scan port has 40% of the period, 400 ps.

The minimum delay at every pin is 0 ps, and both levels keep 8 ps of hold
uncertainty, so a capture clock that trails the launch clock must be covered
by delay on the launching side. For an input the launch register's own
clock-to-output gives part of it, and the rest must be added on the top's
wire. That delay takes k times as long at the slow corner and falls into the
same external share, which also carries the launch register's clock-to-output
or the capture register's setup. A launch clock that trails the capture
clock is taken out of the external share directly. The bounds are then as
follows, with the wire itself left as margin.

* Hold, inputs: t_cq,FF + (E - t_cq,SS) / k.
* Hold, outputs: (E - t_su,SS) / k.
* Setup, inputs: E - t_cq,SS.
* Setup, outputs: E - t_su,SS.

The cell figures are the kit's at 20 ps clock slew and 2.88 fF load, with the
derates applied. k is the ratio of the BUFx2_ASAP7_75t_R delay at SS to that
at FF (2.0), times 1.05 / 0.95. The hold time of both cells is below 2 ps at
FF and is left out.

=======================  ==========  ==========  ============
Register                 t_cq,SS     t_cq,FF     t_su,SS
=======================  ==========  ==========  ============
SDFHx1_ASAP7_75t_R       104 ps      45 ps       36 ps
DLLx1_ASAP7_75t_R        87 ps       30 ps       17 ps
=======================  ==========  ==========  ============

The scan ports are launched and captured by the lockup latches, and all
other ports by scan flops, with k = 2.2. The table gives the bounds in ps
for each mode and kind of pin at 1 GHz; the func bounds of the 900 MHz grade
(199, 286, 340, 631; 192, 357; 194, 427 ps) are wider, so these serve both. A group of pins passes when its worst hold
skew is at most the hold bound and its worst setup skew, the launch clock
trailing the capture clock, is at most the setup bound.

=======  ========  ====  =====
Mode     Pins      Hold  Setup
=======  ========  ====  =====
func     input     179   296
func     output    256   564
func     scan_in   172   313
func     scan_out  174   383
shift    input     225   396
shift    output    210   464
shift    scan_in   445   913
shift    scan_out  1355  2983
capture  input     225   396
capture  output    210   464
capture  scan_in   445   913
capture  scan_out  1355  2983
=======  ========  ====  =====

4.2 Memory Macros at the Corners
--------------------------------

The memory macros have one typical view (0.7 V, 25 C: read 218 ps, setup and
hold 50 ps), and the sign-off corners are SS and FF. Each macro's delay arcs
and checks are therefore scaled to the corner by the ratio r of the kit's own
periphery cells between TT and that corner. A memory's periphery is built of
such cells: its address decoder of NAND and NOR gates, its word-line and
output drivers of inverters and buffers, and a clocked output latch. The
cells below are read from the kit's NLDM Liberty
(``asap7sc7p5t_INVBUF``, ``_SIMPLE`` and ``_SEQ``, RVT and the SRAM flavour,
at TT, SS and FF), each arc at 20 ps input slew and 2.88 fF, rise and fall
averaged. The SRAM flavour is the kit's set of cells at its SRAM threshold
voltage; each of its arcs above spreads more between the corners than the
same arc in RVT.

=========================  =======  ======  ======  ======  =====  =====
Cell                       Arc      TT ps   SS ps   FF ps   SS/TT  FF/TT
=========================  =======  ======  ======  ======  =====  =====
INVx1_ASAP7_75t_R          A to Y    19.78   26.79   15.22  1.354  0.769
BUFx2_ASAP7_75t_R          A to Y    26.17   36.39   19.89  1.391  0.760
NAND2xp5_ASAP7_75t_R       A to Y    26.73   38.49   19.90  1.440  0.745
NOR2xp33_ASAP7_75t_R       A to Y    41.76   61.68   30.20  1.477  0.723
DFFHQNx1_ASAP7_75t_R       CLK-QN    64.32   95.14   46.24  1.479  0.719
INVx1_ASAP7_75t_SRAM       A to Y    24.05   34.29   18.18  1.426  0.756
BUFx2_ASAP7_75t_SRAM       A to Y    32.62   47.33   23.99  1.451  0.735
NAND2xp5_ASAP7_75t_SRAM    A to Y    33.92   51.47   24.09  1.518  0.710
NOR2xp33_ASAP7_75t_SRAM    A to Y    52.31   81.35   36.08  1.555  0.690
DFFHQNx1_ASAP7_75t_SRAM    CLK-QN    83.10  129.52   57.28  1.559  0.689
=========================  =======  ======  ======  ======  =====  =====

The slow ratio is the largest SS/TT of these arcs, 1.559, and the fast ratio
the smallest FF/TT, 0.689, so that each corner is at least as wide as any
periphery cell's. At each corner the delay arcs take the 5% on-chip derate
on top, and never less than the 10% that an instance with a typical view
only takes: late max(1.10, 1.05 r), early min(0.90, 0.95 r). The setup and
hold checks take max(1.0, r), so that neither falls below its typical figure.

=======  =====  ==========  ===========  ==============  ==============
Corner   r      Late delay  Early delay  Setup and hold  Read (late,
                                         checks          early)
=======  =====  ==========  ===========  ==============  ==============
SS       1.559  1.637       0.900        78 ps           357, 196 ps
TT       1.000  1.100       0.900        50 ps           240, 196 ps
FF       0.689  1.100       0.655        50 ps           240, 143 ps
=======  =====  ==========  ===========  ==============  ==============

``constraints/macro_corners.py`` derives the factors from the kit's Liberty
and writes them to ``constraints/macro_timing.tcl``, which
``constraints/macros.sdc`` applies to the corner being timed; both levels'
constraints, the partition's timing models, flat timing and the cross-level
skew check read them alike. Where the layout flow loads the slow and the fast
corner in one session, the late delay and the setup check take the slow
factors and the early delay and the hold check the fast ones.

4.3 Grades
----------

The engine is built in two speed grades of one design, which differ only in
the core clock's period. Release 3.0 is the 1 GHz grade; release 2.0 is the
900 MHz grade. The period is one variable of the constraints and the flow,
``CORE_PERIOD_PS`` (1000 by default, 1111 for 900 MHz), and the sign-off
configurations take it as ``-D period=1111``. The locked limits stay those of
the 900 MHz grade, and each level's configuration adds the 1 GHz grade as a
goal on the core period, at most 1.0 ns. The table gives what follows the
period and what stays.

=============================  ====================  ====================  =========================
Item                           1 GHz                 900 MHz               Rule
=============================  ====================  ====================  =========================
Core period                    1000 ps               1111 ps               the grade
Setup uncertainty, OCV         35 ps, 5%             35 ps, 5%             unchanged
Hold uncertainty               8 ps                  8 ps                  unchanged
``w0_``, ``w1_`` budget        600 ps                600 ps                unchanged in ps
``vec_``, ``res_`` budget      450 ps                450 ps                unchanged in ps
``ahb_`` budget (fabric_clk)   700 ps                700 ps                unchanged in ps
Weight input, engine's share   365 ps                476 ps                period - 600 - 35
Partition input budget         400 ps                444 ps                40% of the period
Partition output budget        600 ps                667 ps                60% of the period
Scan ports in func             400 ps                444 ps                40% of the period
Reset and crossing bound       1000 ps               1111 ps               one core period
fabric_clk, test clocks        1.6 ns, 10 ns         1.6 ns, 10 ns         unchanged
Beat to bank write             6 cycles              6 cycles              unchanged in cycles
Tile interval, dense           8.2                   8.2                   unchanged in cycles
Accessed macro power           3.89 mW               3.5 mW                same energy per access
Idle macro power               0.4 mW                0.4 mW                unchanged
=============================  ====================  ====================  =========================

The 1 GHz grade drops into the 900 MHz grade's place: both outlines, every
pin and both LEF footprints stay, so that the chip's floorplan and its 16
placements do not move. The partition's core keeps release 2.0's width of
166.644 um, so its start utilization follows the netlist instead of setting
the core (section 7). The margins of the grade are those of the targets in
section 10: setup positive at SS and hold at least +3 ps at FF in every
mode, at each level and in flat timing, and the top's registers within 10 ps
of the partitions' registers at SS and FF in every mode. The SLVT share stays
at most 35% of the cells at each level.

5 Resets
========

The resets ``core_rst_n`` and ``fabric_rst_n`` (HRESETn) are active low. Each
is synchronized in its own domain by a ``reset_sync`` wrapper, which takes both
edges through three flops. Because assertion is synchronous too, the port
handshakes change only on clock edges. The second flop closes the ports and
the third resets the logic one edge later, so no port is open while the logic
behind it is in reset, and the port gates are driven by a net with few loads. The partitions receive the synchronized
core reset on ``rst_n``. Each side of the crossing also has its own
``reset_sync`` of the other domain's raw reset. All registers use synchronous
reset, because the ASAP7 scan flops have none. The synchronizers force their
outputs inactive while ``test_mode`` is 1.

While a domain's synchronized reset is asserted, none of its ports accepts a
transfer. ``w0_tready``, ``w1_tready``, ``vec_tready`` and ``res_tvalid`` are 0,
and the AHB-Lite slave drives ``hreadyout`` at 1 and answers nothing. Each
reset may be asserted alone or together with the other, with the following
effect.

============  ==========================================================================
Reset         Effect
============  ==========================================================================
core alone    Aborts all work in flight. Rings, write buffers, credits, descriptor and
              result FIFOs, result sets, walkers, index halves, vector buffers and BIST
              are cleared, and the halves and buffers restart at 0. ``W0_STRIPS`` and
              ``W1_STRIPS`` are cleared. A pending core-side access ends with ERROR, the
              index FIFO is emptied, and core-side accesses get ERROR until the fabric's
              copy of the reset ends. Every stream restarts at a strip boundary.
fabric alone  Resets the slave and empties the index FIFO, so an uncommitted index is
              lost. A commit that leaves the FIFO in the 3 core cycles before the core
              sees the reset takes effect, and one still queued after that is lost.
              Strips already committed run to their end on the core side. The core
              drops its acknowledge. The commit count of ``STATUS`` is kept, so the
              driver can tell the commits that were taken from those that were
              lost.
both          The effects of both rows, in either order, whether the resets are
              asserted together or overlap. The engine is left as after power-up.
============  ==========================================================================

What the sender and receiver of a cut strip must do is given in *GEMV Engine
Interface*, section 10.

The minimum pulse on either reset is 8 fabric cycles (12.8 ns, 11.5 core
cycles), with both clocks running. Each synchronizer output then stays asserted
for at least 7 cycles of its clock, which covers the two-cycle ERROR response
and the FIFO flush. After a fabric reset the core drops its acknowledge within
3 core cycles, and the fabric sees it low 2 fabric cycles later, within about
6.5 ns. The slave serves accesses from the fifth fabric edge after
``fabric_rst_n`` rises (*GEMV Engine Interface*, section 10), and the
acknowledge is low by then. Each
side's copy of the other reset passes two flops, while a pointer value cleared
by the reset passes the other side's synchronizer, the pointer register and two
more flops, so the copy always arrives first.

6 Modes and Scan
================

Both levels have the three modes below.

==========  =============  ===========  ==============================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  ==============================================
func        0              0            core_clk, fabric_clk
shift       1              1            test_clk0 to test_clk3
capture     1              0            test_clk0 to test_clk3
==========  =============  ===========  ==============================================

The design has full scan and clock gating. Synchronizer first stages and reset
synchronizers are not on chains, and neither are the spare flops (section
7.1), which hold no state while unused. Every other flop is on a chain,
the commit count of ``STATUS`` among them, which release 1.3 had built
from two spare flops outside the chains. There are 16 balanced chains, and
within a level their lengths differ by at most one flop. Chain i runs from
``scan_in[i]`` through the following segments to ``scan_out[i]``:

#. top segment i (phase 0), stitched by the flow,
#. a lockup latch clocked by the top core clock,
#. partition 0 chain i (phase 0), then a lockup latch clocked by partition 0,
#. partition 1 chain i (phase 1), then a lockup latch clocked by partition 1,
#. partition 2 chain i (phase 2), then a lockup latch clocked by partition 2,
#. partition 3 chain i (phase 3).

The 64 ``scan_lockup`` latches (DLLx1_ASAP7_75t_R, transparent while their
clock is low) are in the top. Until the flow stitches it, top segment i is
empty in the RTL. The chains of both levels are stitched by location after the
first global placement, and stitched again once the clock tree stands: each
chain keeps its flops, length and ends, and its flops follow one another by
clock leaf, so that most scan hops launch and capture on one leaf net. The
scan flops are SDFH cells replacing DFFHQN.

Each phase crossing is a hold path in shift. A bit launched by phase p at its
rising edge t passes the latch at the falling edge, t + 5 ns. Phase p+1
captures at t + 2.5 ns and sees the old bit, with about 2.5 ns of hold margin,
and captures the new bit at t + 12.5 ns, with about 7.5 ns of setup margin.
The staggered phases also spread the shift current, because one phase's flops
switch at a time.

7 Floorplan
===========

The die is a rectangle about 1.4 times as wide as tall. The partitions form a
2x2 array with channels of at most 12 um. Its regions are listed below.

=============  ===================================================================
Region         Content
=============  ===================================================================
partition 0    south-west
partition 1    north-west
partition 2    south-east
partition 3    north-east
south strip    weight ingress, the 30 x 30 um keep-out, the index SRAM at its west
               end, the walkers and the result merge
west column    the two vector buffers, upright, with the vector loader
north strip    AHB-Lite slave, test logic, clock muxes and reset synchronizers
=============  ===================================================================

Each partition column is fed by the weight port below it, ``w0_`` under
partitions 0 and 1 and ``w1_`` under partitions 2 and 3. The keep-out of the
droop and process monitor lies off center between the weight pins and the
partitions, at the position that the chip gives. It is closed to cells and to
M1 to M6, and the lanes pass around it below M7. The macros are not rotated,
because their pins are on M4, which runs horizontally and reaches pins only on
a vertical edge. The 84 um vector buffers therefore stand in a west column
rather than in the south strip.

All four partitions have the same orientation. Their pins face their sources.

===============  ======  ==================================
Level            Edge    Pins
===============  ======  ==================================
``gemv_engine``  south   ``w0_``, ``w1_``
``gemv_engine``  west    ``vec_``, ``res_``
``gemv_engine``  north   ``ahb_``, test pins, clocks, resets
``gemv_part``    south   ``wt_``, ``desc_``
``gemv_part``    west    ``res_``
===============  ======  ==================================

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the power
grid. The west pins run on M6 over the vector buffers, which obstruct only M1
to M4.

The sizes below were estimated before synthesis, and the figures of the
routed levels follow them. Utilization counts standard cells and macros
against the core area.

* A partition was estimated at about 25,000 cells, or 3,700 um2, and holds
  four macros of 16.72 x 84.0 um, or 5,618 um2. At 54% starting utilization
  its core is (3,700 + 5,618) / 0.54 = 17,260 um2, near 173 x 100 um. As
  built, its core is 166.7 x 100.2 um (16,698 um2) in a die of 16,988 um2,
  and it holds 22,543 placed cells, spares included, a final utilization
  of 59.6% by the detailed placer's report (run 18, release 1.2; 21,938
  cells in release 1.1, run 16; 26,115 cells and 60.7% in release 1.0, run
  12). The 84 um macros leave 16 um of the height for rows and halos. The
  1 GHz grade keeps release 2.0's core of 166.644 x 100.170 um, which its
  netlist fills to 54.19% at the start (run 23; section 4.3).
* The south strip is set by the keep-out, not by cell area. 30 um of keep-out
  with about 9 um on each side for the port and output registers gives 48 um,
  which also holds the 42 um index SRAM.
* The west column holds a 16.72 um macro and its pin access in 24 um. The north
  strip is 10 um.
* The die is then 24 + 2 x 173 + 12 = 382 um wide and 48 + 2 x 100 + 12 + 10 =
  270 um tall, and with 2 um at each edge near 386 x 274 um (0.106 mm2, ratio
  1.41). The top's estimated 15,000 cells and three macros fill only about
  15% of the area outside the partitions.
* The south edge carries 1,158 weight pins, 579 under each partition column, or
  one pin per 0.30 um, about six M5 tracks.
* The lanes and descriptors of partitions 1 and 3 need about 790 wires. A 12 um
  channel offers only 250 M5 tracks and 187 M7 tracks. These wires therefore
  run north on M7 over partitions 0 and 2, where 173 um gives about 2,700 M7
  tracks less the power straps, and drop into the central channel at the south
  edge of partitions 1 and 3.

The table gives the measured size of each level after routing (run 22,
release 2.0, from ``tests/size/instance_count.py`` on the routed layouts).
Cells are standard cells without taps and fill; hold buffers and spares are
among them. The flattened row counts the top with its four partitions. The
estimate of about 115,000 instances (four partitions of 25,000 cells and a
top of 15,000) compares with 125,013 instances flattened, cells and
memories, of which 6,313 are hold buffers and 1,624 spares (release 1.3:
124,006, with 6,834 and 1,638). Release 1.1
placed 121,499, with 5,220 hold buffers and no spares; release 1.0 placed
155,966, of which 39,910 were hold buffers: its chains were stitched before
the clock tree, its hold repair also padded ends that met the margin, and
every path kept 10 ps of margin (run 15 gives the causes and the changes).
Release 1.2 adds the spares and aims hold repair at 9 ps after routing,
where release 1.1 aimed at 5 ps (run 18 gives the reason).

=====================  ==========  ============  ============  ======  ========  =======  ========
Level                  Synthesis   Placed cells  Hold buffers  Spares  Memories  Taps     Fill
=====================  ==========  ============  ============  ======  ========  =======  ========
``gemv_part``          19,277      22,555        763           294     4         2,358    35,950
``gemv_engine``, own   18,543      34,774        3,261         448     3         7,052    127,205
flattened              95,651      124,994       6,313         1,624   19        16,484   271,005
=====================  ==========  ============  ============  ======  ========  =======  ========

7.1 Spare Cells
---------------

Each level carries clusters of spare cells, so that a functional fix after
the base layers are made goes in metal only (integration notes, section 9).
The clusters follow the registers: the level's standard-cell area is cut into
square bins, 30 um in the partition and 50 um in the top, and each bin that
holds registers of the level gets one cluster, at the register nearest the
centroid of the bin's registers. The top's clusters therefore stand in its
strips and channels, never over a partition. A cluster holds 14 cells of
kinds that the design itself uses: NAND2x1 and NOR2x1 (two each), INVx1 (two),
BUFx2, AOI21x1, OAI21x1, XOR2x2, two DFFHQNx1 (no reset, as every register
of the design), TIELOx1 and TIEHIx1. The kit has no 2:1 mux. Every input is
tied low, every output is open, and no spare is in a scan chain. They are
added after global placement and before the clock tree, fixed in place, and
kept from every repair.

The spare flops hang on the clock tree, each on the ungated clock of the
register that anchors its cluster. A fix that uses one then needs no new
clock wiring, which a metal-only change could not balance, and the tree is
built and timed with them from the start; the cost is the clock pin load of
two flops a cluster.

The table gives the spares of release 2.0 (run 22, ``make check-spares`` on
the routed layouts). The share counts spares among the level's placed cells
without taps and fill. About 1% is usual; the partition and the top take
1.3%, since the bins are sized by distance to the registers rather
than by count, and the top's registers lie thinly along its strips and
channels.

===========  ===  ==========  ========  =====  ==================================
Level        Bin  Clusters    Cells     Share  Largest register-to-cluster
                                               distance
===========  ===  ==========  ========  =====  ==================================
gemv_part    30   21          294       1.3%   21.9 um (bound 30 um)
gemv_engine  50   32          448       1.3%   46.2 um (bound 50 um)
flattened         116         1,624     1.3%
===========  ===  ==========  ========  =====  ==================================

Bins are in um; the flattened row counts four partitions and the top.

Release 1.3 fixed two faults of release 1.2 in the top's metal with 19 of
the top's spares (its record, run 19, lists them). Release 2.0 builds that
logic from the RTL on all layers, so every cluster of both levels is full
again.


8 Power
=======

The supply is VDD and VSS. Each partition builds its grid on M1 to M6 and
brings it out as M6 block pins. The top straps M7 over the partitions, and M8
and M9 carry the mesh from VDD and VSS bumps on a 50 um pitch, which are the IR
sources. The bumps lie on that pitch with the first row and column 25 um in
from the die's lower-left corner, VDD where the column and row numbers add up
to an even number and VSS elsewhere. Each 16 x 16 um pad covers two M9
straps of each net, the VDD straps in its west part and the VSS straps in its
east part, 5.6 um apart, and feeds those of its own net at the points under the
pad. An M9 strap is at most 2.0 um wide by the kit's rules (M9.W.5), and
long straps stand at least 1.0 um apart (M9.S.8), so two of each net, 1.2 um
apart, fit under a pad. M7 is the only path from the mesh down to a
partition, so its straps over the partitions stand twice as dense as the top
logic alone needs. The grid of the top is listed below.

=====  ==========  ============  ==============  ==================================
Layer  Direction   Width (um)    Pitch (um)      Role
=====  ==========  ============  ==============  ==================================
M1     horizontal  0.018         0.54            cell rails
M2     horizontal  0.018         0.54            cell rails
M5     vertical    0.12          2.16            rails to M6
M6     horizontal  0.288         4.32            top logic, partition pins below
M7     vertical    0.544         5.4             over the whole die
M8     horizontal  2.0           6.0             mesh
M9     vertical    2.0           50              two straps of each net a bump column
=====  ==========  ============  ==============  ==================================

Each pitch holds one strap of each net, M9 two. The feed points of every bump are
generated from the bump pattern and the M9 straps of the floorplan, so that no
bump is left without a strap of its net.

Static IR is at most 3% of the supply per rail at 1.25 times the load. Because
the drops of the two levels add, the budget is shared out as 2.5% for the top,
from bump to partition pin, and 0.5% inside a partition. Static drop is linear
in the load, so at the simulated load the limits are 2.5 / 1.25 = 2.0% for the
top and 0.5 / 1.25 = 0.4% for a partition.

The peak functional load is a fully dense strip with both weight ports busy
every cycle. The shift load toggles every scan flop each cycle while the macros
idle. A macro counts 3.89 mW when accessed every cycle at 1 GHz (3.5 mW at
900 MHz, at the same energy per access) and 0.4 mW when idle. In a dense strip
each cycle writes one pair and reads the other, and all 16 banks count as
accessed. Both vector buffers and the index take bursts of one access a cycle
while the next vector or strip index is loaded, so all three count as
accessed too, which bounds their share. The macros then add 19 x 3.89 =
73.9 mW to the peak load at 1 GHz (66.5 mW at 900 MHz) and 19 x 0.4 = 7.6 mW
to the shift load.

The power analysis adds a fixed figure to each macro's Liberty power, which
already counts the macro's clock pin, leakage and the accesses of the
workload. The figure is the macro's power above less the smallest Liberty
power of that macro type in that load, rounded up with 0.02 mW to spare in the
functional load and 0.01 mW in the shift load, so that no macro counts less
than its power above. The table gives the Liberty power of the runs that set
the figures at 900 MHz (run 07) and the figures added at 1 GHz, where the
functional workload runs 1.111 times as many accesses a second. The added
figures were set from run 07's powers scaled by 1.111 (2.892 mW for a bank,
2.831 mW for a vector buffer or the index); run 23 measured 2.880 to
2.941 mW a bank and 2.819 to 2.827 mW for the vector buffers and the index,
so every macro counts 3.899 mW or more.

=================  ========  ======================  ===========
Macro              Load      Liberty power (mW)      Added (mW)
=================  ========  ======================  ===========
bank               func      2.603 to 2.662          1.02 (0.92 at 900 MHz)
vector buffer      func      2.548 to 2.555          1.08 (0.98 at 900 MHz)
index              func      2.548                   1.08 (0.98 at 900 MHz)
bank               shift     0.399                   0.01
vector buffer      shift     not measured, 0.399     0.01
                             as the banks
index              shift     not measured, 0.399     0.01
                             as the banks
=================  ========  ======================  ===========

9 Performance
=============

With ``DOT_ROWS`` at 2 a partition reads one beat a cycle and a tile every 8
cycles, and a lane delivers one beat a cycle, so the weight ports and the
partitions run at the same rate. A dense strip has 1,024 tiles per partition
and takes 8,192 cycles.

The workload run of the testbench prints ``FIGURE tile_interval X``, where X is
4 times the cycles from the first accepted weight beat to the last result beat,
divided by the live tiles of the run. Four dense strips hold 16,384 live tiles
and take at least 32,768 cycles, which gives 8.0. The bound of 8.2 allows
33,587 cycles, so 819 cycles remain for filling the pipeline, the strip ends
and the drain of the last strip. The estimated use is about 13 cycles to the
first complete tile, about 8 for the dot-product and accumulate pipeline, a few
at each strip end and about 130 for the last 128 result beats, near 170 cycles
or 8.04.

A run that loads the weights before x and the index fills the rings and then
holds the ports until the first strip is committed. The wait is set by the
driver and is not part of the engine's rate. That run therefore counts its
cycles from the moment the first strip can start, when both its commit and its
vector have arrived, and prints ``FIGURE prefetch_tile_interval X``. Its figure
must also stay at or below 8.2, which shows that a full ring does not slow the
reader. The sparse run prints ``sparse_tile_interval`` for the record.

Sparse strips meet two other limits. The result port needs 128 cycles per
strip, which bounds the strip rate below 16 tiles per partition and strip
(1.6%). Loading the next index takes 187 core cycles at 900 MHz, which bounds
it below about 23 tiles (2.3%) when the driver writes at the full fabric rate.
The fabric clock stays at 625 MHz in the 1 GHz grade, so the same load takes
208 core cycles there, and the bound is about 26 tiles (2.5%). A strip
of 10% density has about 102 tiles per partition, or 819 cycles, and is limited
by neither.

10 Targets
==========

The targets hold at SS, 0.63 V and 100 C with OCV, and hold is also checked at
FF. The table lists them and where each is measured.

============================  ==============================================  ==========================================
Target                        Value                                           Measured by
============================  ==============================================  ==========================================
Clocks                        core 1 GHz (900 MHz grade: release 2.0),        sign-off timing, every mode, SS and FF
                              fabric 625 MHz, test 100 MHz
Uncertainty                   setup 35 ps, hold 8 ps                          sign-off constraints check
Port budgets                  ``w0_``, ``w1_`` 600 ps, ``vec_``, ``res_``     sign-off constraints check
                              450 ps, ``ahb_`` 700 ps
Beat-to-bank latency          at most 6 core cycles without contention        testbench assertion
Throughput                    ``tile_interval`` at most 8.2 over four dense   workload and prefetch runs (the sparse
                              strips                                          run reports its figure)
SLVT share                    at most 35% of cells                            project script
Partition utilization         54% at the start (release 2.0's outline kept    floorplan check
                              in the 1 GHz grade, section 4.3)
Top channels                  at most 12 um                                   floorplan check
Static IR                     3% at 1.25 times the load, func and shift       sign-off IR at both levels (2.0% top,
                                                                              0.4% partition at the simulated load)
Size                          121,499 instances flattened, as built (the      project script on the routed layouts
                              estimate was about 115,000)
============================  ==============================================  ==========================================
