=============================
GEMV Engine Integration Notes
=============================

1 Block
=======

``gemv_engine`` is the block-sparse INT8 GEMV engine of the decode
accelerator, placed 16 times on the chip, once for each pair of HBM4 channels.
Each copy takes weights from the HBM controller on two 512-bit ports, the
vector on a 128-bit port, and returns 256 rows per strip on a 64-bit port. It is
controlled over AHB-Lite from the fabric. The ports and registers are specified
in *GEMV Engine Interface*, and the design in *GEMV Engine Specification*.

2 Clocks and Resets
===================

The chip provides the clocks and resets below.

==================  ============  ============================================================
Signal              Frequency     Requirement
==================  ============  ============================================================
``core_clk``        1 GHz         1.000 ns (1.111 ns, 900 MHz, in the grade of release 2.0)
``fabric_clk``      625 MHz       1.6 ns, asynchronous to ``core_clk``
``test_clk0`` to 3  100 MHz       10 ns, 50% duty, rising edges at 0, 2.5, 5 and 7.5 ns
``core_rst_n``                    active low, asynchronous, at least 12.8 ns
``fabric_rst_n``                  active low, asynchronous, at least 12.8 ns (HRESETn)
==================  ============  ============================================================

The minimum reset pulse is 8 fabric cycles (12.8 ns) on either reset, with both
clocks running. A reset may be asserted at any time, alone or overlapping the
other in either order, and both together leave the engine as after power-up.
The engine synchronizes both edges of each reset, so its ports change only at
clock edges. At power-up both resets are asserted. The engine holds its resets
inactive while ``test_mode`` is 1, and the tester need not drive them.

A core reset alone cuts the strips in flight. The HBM controller, the vector
source and the result receiver must then act as *GEMV Engine Interface*,
section 10, states. A fabric reset alone leaves the committed strips running.

3 Port Timing
=============

Every functional input of the top is captured by registers of the engine, and
every output comes from a register or a gate of registers. The stream
handshakes also pass through their acceptance logic. From there ``w0_tvalid``,
``w1_tvalid`` and ``vec_tvalid`` reach the engine's idle state, which the
register read and the BIST start capture, and ``res_tready`` reaches the result
merge's pop and FIFO pointers. The budgets below are the external share of the
cycle, and the rest, less 35 ps of setup uncertainty, belongs to the engine.
Hold is checked with zero external delay and 8 ps of uncertainty. The budgets
are the same in ps at 1 GHz and at 900 MHz, so the engine's share of a core
port is 111 ps larger in the grade of release 2.0 (476 and 626 ps).

====================  ============  ===========  ============  ===============
Ports                 Clock         Input delay  Output delay  Engine's share
====================  ============  ===========  ============  ===============
``w0_``, ``w1_``      core_clk      600 ps       600 ps        365 ps
``vec_``, ``res_``    core_clk      450 ps       450 ps        515 ps
``ahb_``              fabric_clk    700 ps       700 ps        865 ps
====================  ============  ===========  ============  ===============

The budgets assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on each
output. The test pins are timed against the test clocks in shift and capture.

4 Driver Sequences
==================

4.1 After reset
---------------

After a core reset the driver reads ``STATUS`` until it answers OKAY. The walkers
then take half 0 first, and the first vector goes into buffer 0. A memory test
may follow while ``STATUS.idle`` is 1:

#. Write 1 to ``BIST_CTRL``.
#. Read ``BIST_STATUS`` until bit 31 is set, about 2,560 core cycles later.
#. Check the 19 fail bits.

BIST overwrites the index and vector memories, which must be loaded after it.

4.2 Strip
---------

A strip is run as follows, on the half that ``STATUS.next_half`` names after
reset and on alternate halves after that:

#. Read ``HALF_STATE`` until the bit of the half is 1.
#. Write the strip's 128 index words to ``INDEX0`` or ``INDEX1``. Bursts are
   allowed.
#. Write ``COMMIT`` with the vector length, the half, and bit 16 set if this is
   the last strip of the vector.
#. Send the live tiles of the strip on ``w0_`` and ``w1_``, both lanes of a port
   aligned, with ``tlast`` on the strip's last beat of each port.
#. Take 128 result beats from ``res_``, with ``res_tlast`` on the last.

The weights may be sent before steps 1 to 3, because each ring holds 64 tiles.
The next strip's index can be written into the other half during this strip. It
takes 130 fabric cycles (208 ns), since the ``COMMIT`` takes one wait state.
At the full bus rate it is therefore ready before any strip of more than 2.5%
density ends (2.3% at 900 MHz). The two weight ports must be served
independently of each other.

4.3 Token
---------

A token is run as follows:

#. Send the vector on ``vec_`` with ``vec_tlast`` on its last beat. It needs at
   least ceil(L/16) beats for the longest L of its strips.
#. Run each strip of the matrix as in section 4.2, with bit 16 of ``COMMIT``
   set only on the last strip.

The next token's vector can be sent while the strips of this token run. It
waits, with ``vec_tready`` 0, until a buffer is free.

5 Power
=======

The supply nets are VDD and VSS. The block takes them from VDD and VSS bumps on
a 50 um pitch through its M8 and M9 mesh. Each bump has a pad of 16 x 16 um.
The block must be placed so that the chip's bump grid falls 25 um in from its
lower-left corner in both directions, VDD and VSS alternating in a
checkerboard, with VDD at column 0 and row 0. The 399 x 290 um die then
holds 8 columns and 6 rows of bumps, all with their pads inside the die. Each
pad covers two M9 straps of 2.0 um of each net, the VDD straps in its west
part and the VSS straps in its east part, and feeds those of its own net at
the points under the pad. A chip bump map that shifts the grid, or gives either net fewer bumps
over the block, must be analyzed again.

Static IR is at most 3% of the supply per rail at 1.25 times the load. It is
shared as 2.5% from bump to partition pin and 0.5% inside a partition, which is
2.0% and 0.4% at the simulated load. The block is analyzed at the peak
functional load (a dense strip with both weight ports busy every cycle) and at
the shift load (every scan flop toggling each cycle, macros idle).

The keep-out for the chip's droop and process monitor is 30 x 30 um, in the
south strip between the weight pins and the partitions. It holds no cells and
no wiring on M1 to M6. The top's M7 and the M8 and M9 mesh pass over it.

6 Test
======

The engine has full scan in three modes.

==========  =============  ===========
Mode        ``test_mode``  ``scan_en``
==========  =============  ===========
func        0              0
shift       1              1
capture     1              0
==========  =============  ===========

The tester drives four test clocks, one per shift phase, so that a quarter of
the flops switch at a time.

=============  ===========  ======================================
Clock          Rising edge  Clocks in test mode
=============  ===========  ======================================
``test_clk0``  0 ns         top core and fabric logic, partition 0
``test_clk1``  2.5 ns       partition 1
``test_clk2``  5 ns         partition 2
``test_clk3``  7.5 ns       partition 3
=============  ===========  ======================================

There are 16 chains. Chain i runs from ``scan_in[i]`` through top segment i and
chain i of partitions 0, 1, 2 and 3 to ``scan_out[i]``. A lockup latch in the
top, clocked by the launching segment, sits at each of the four joins. The
``scan_in`` pins are captured at the rising edge of ``test_clk0``, and the
``scan_out`` pins change after the rising edge of ``test_clk3``. The macros are
idle in test modes and are tested by the memory BIST in mode func.

7 Hand-off
==========

The hand-off views are built by ``make views`` into ``build/views``. The
target first runs every layout stage of both levels whose inputs have changed,
and skips the others. It then copies each view from the stage that wrote it,
lists the files with their source in ``build/views/README``, and compares the
written constraints with the committed ones (section 7.2).

7.1 How the Views Are Built
---------------------------

The table gives each view, the stage that writes it and the make target of
that stage. LEVEL is ``gemv_part`` or ``gemv_engine``, and MODE is ``func``,
``shift`` or ``capture``.

==============================  ================================================  ===========================
View                            Source stage                                      Make target
==============================  ================================================  ===========================
``gemv_part.lef``               abstract of the routed partition                  ``abstract``
``gemv_part_slow.lib``          timing model at SS, one session a corner          ``abstract``
``gemv_part_typical.lib``       timing model at TT                                ``abstract``
``gemv_part_fast.lib``          timing model at FF                                ``abstract``
``gemv_part.gds``               routed partition                                  ``gds-part``
``gemv_engine.gds``             routed top, with the four partitions merged       ``gds-top``
``gemv_engine.lef``             abstract of the routed top                        ``abstract-top``
``LEVEL.v``                     netlist of the routed level                       ``finish-part``, ``finish-top``
``LEVEL.spef``                  parasitics extracted from the routed level        ``finish-part``, ``finish-top``
``LEVEL_MODE.sdc``              constraints written by the timer                  ``handoff-sdc``
``LEVEL_scan_chains.txt``       chains as the scan stitching ordered them         ``cts-part``, ``cts-top``
==============================  ================================================  ===========================

The partition's three timing models serve every mode of the top. They are
written from ``constraints/gemv_part.sdc`` with ``scan_en`` and ``test_mode``
left free, without the case analysis of any one mode, and without a driving
cell on the clock ports. Each model therefore holds the functional arcs and
the scan arcs together: setup and hold at ``scan_in`` and clock-to-output at
``scan_out``, against each partition's test clock. The top's func, shift and
capture runs read the same three files, and its own case analysis selects the
arcs of each mode. Each corner is written in a session of its own, so that the
fast model carries only fast delays. ``tests/scan_checks`` shows in the top's
shift timing that every partition's ``scan_in`` has a setup and a hold check.

Both abstracts block every layer that the level uses over its area, so that a
router reaches only the pins. The top's VDD and VSS pins are its M9 straps.
The memories have no layout in the kit and are black boxes in both GDS files.
IR results are not part of the views. They come from the sign-off command's
ir check of each level at the functional and the shift load, as reported in
the output folder of each sign-off run.

7.2 Constraints
---------------

Each written SDC holds what the timer holds after reading
``constraints/LEVEL.sdc`` in its mode on the routed database, so it sources no
other file. The port delays of the committed SDC count from the register
nearest the mean clock arrival of the built tree. The written SDC names that
register with ``-reference_pin``, and is therefore valid for this routed
netlist only. Times are in ps and capacitances in fF, the units of the kit's
libraries, and the files set no units. The written reasons of the exceptions
stand only in the committed SDC.

``make check-handoff-sdc`` reads each written SDC and the committed one on the
same routed database, and fails on any difference in clocks, case analysis,
port delays or exceptions.

8 Scan Chain File
=================

Each level has a chain definition file, traced from the netlist. The flow
stitches the chains by location after global placement, and stitches them
again once the clock tree stands: each chain keeps its flops, its ends and
its length, and its flops follow one another by clock leaf, so that most
scan hops launch and capture on one leaf net. The file is written from that
second stitching. The hand-off holds both levels' files, as
``gemv_part_scan_chains.txt`` and ``gemv_engine_scan_chains.txt``. Later
stages add only buffers to the chains, so the definitions hold for the
routed netlist. The top's file describes the
16 full chains from pin to pin, with the partition chains taken from the
partition's file.

The file is plain text with one record a line and fields separated by
spaces. Lines that start with ``#`` are comments. A ``level`` record names the
module. Each chain has one ``chain`` record, followed by its ``segment`` and
``lockup`` records in the order in which data passes them from ``scan_in`` to
``scan_out``. The records have the following fields, in this order.

=========  =====================================================================
Record     Fields
=========  =====================================================================
level      module name
chain      chain index, scan input pin, scan output pin, length, inversion
segment    chain index, module, instance, test clock, length, first flop,
           last flop
lockup     chain index, latch instance, test clock
=========  =====================================================================

The fields have the meanings below.

===========  ===================================================================
Field        Meaning
===========  ===================================================================
length       Scan flops on the chain or segment, equal to the number of shifts
             from ``scan_in`` to ``scan_out``.
inversion    1 when ``scan_out`` returns the complement of ``scan_in``, else 0.
             Every scan flop (SDFH, with only QN) inverts, as does any inverter
             on the path.
module       Module whose flops form the segment.
instance     Partition instance of the segment, ``-`` for the level's own flops.
test clock   Top test clock port that clocks the segment or latch. The
             partition's own file gives its clock pin ``clk``, which the top
             maps to the partition's test clock.
first, last  Netlist names of the segment's first and last flop, inside the
             module.
===========  ===================================================================

Chain i of the top passes the elements below in order. Lockup latches add no
shift, since each is open while its clock is low.

=====  ==========================  ===========================================  =============
Order  Record                      Element                                      Test clock
=====  ==========================  ===========================================  =============
1      segment                     top flops of chain i                         ``test_clk0``
2      lockup                      ``g_chain[i].u_lockup_top/u_latch``          ``test_clk0``
3      segment                     ``u_part0`` chain i                          ``test_clk0``
4      lockup                      ``g_chain[i].g_hop[0].u_lockup/u_latch``     ``test_clk0``
5      segment                     ``u_part1`` chain i                          ``test_clk1``
6      lockup                      ``g_chain[i].g_hop[1].u_lockup/u_latch``     ``test_clk1``
7      segment                     ``u_part2`` chain i                          ``test_clk2``
8      lockup                      ``g_chain[i].g_hop[2].u_lockup/u_latch``     ``test_clk2``
9      segment                     ``u_part3`` chain i                          ``test_clk3``
=====  ==========================  ===========================================  =============

A bit on ``scan_in[i]`` at the rising edge of ``test_clk0`` in shift 1 reaches
``scan_out[i]`` after the rising edge of ``test_clk3`` in shift N, where N is
the chain's length, and it is complemented when the inversion is 1. In the
routed design the chains hold 2221 to 2226 flops, and chains 3 and 4, which
hold an odd number, are inverted.

The flow also writes, in the same format, the chains that the sign-off
command's gate-level runs of each level see, as ``scan_chains_bench.txt``
beside each level's chain file (``flow/bench_chains.py``). They are not
hand-off views. The partition's runs take all four partitions from its
netlist inside the top's RTL, so each chain holds four partition chains; the
top's runs take the partitions from their RTL, which passes ``scan_in``
straight to ``scan_out``, so each chain holds the top's own flops alone.
``tests/scan_shift`` shifts the full chains of the top's file through both
routed netlists.

9 Spare Cells and Metal-Only Changes
====================================

Both levels carry clusters of spare cells for a functional fix after the base
layers are made (specification, section 7.1). Each cluster holds NAND2 x2,
NOR2 x2, INV x2, BUF, AOI21, OAI21, XOR2, two flops without reset
(DFFHQNx1) and a tie-low and a tie-high cell. The kit has no 2:1 mux; a mux
is built from an AOI21 or OAI21 and an inverter. Cells are named
``spare_cNN_KIND_K`` and the cluster's tie net ``spare_cNN_lo``. Every spare
input is on that tie net, every output is open, and the spare flops' clock
pins hang on the clock tree of the register that anchors the cluster,
ungated. No spare is in a scan chain. Each spare is fixed in place and marked
dont_touch, so no repair has resized, moved or removed one.
``make check-spares`` reports them by kind and region, with the largest
distance from a register to a cluster.

Release 1.3 made the first metal-only fix, on the top, with 19 spares of
release 1.2's top. Its flow, in release 1.3's commit ``d3ee606`` (``make
base``, ``make metal-top``), took these steps, and a later fix takes the same:

* Release 1.2 was rebuilt from its commit at its thread count, byte for
  byte the layout of its release run.
* The fix was a flow stage on the rebuilt routed top. It named the logic
  that it joined by instance and pin and checked each cell's master. For
  each gate it took the free spare of its kind nearest to the logic, and a
  flop only from a cluster on the clock of the registers that it joined. It
  cut the spare's inputs from the tie net, joined them and the output to the
  logic, destroyed the wires of every net whose pins changed, and routed
  them again. No cell was added, moved, resized or removed.
* The base layers stayed: diffusion, poly, the contacts and M1. The vias and
  the signal wires of M2 to M7 changed where the router needed them, and M8
  and M9 were not touched.
* The sign-off command's ``frozen`` check compared the top with release
  1.2's routed top, and ``equiv`` and ``rtl`` compared it with the new RTL.

A fix inside a partition changes every copy of it at once, since the top
places four copies of one layout. The spare flops that a fix uses hold state
outside the scan chains, so each is a loss of test coverage, two flops in
release 1.3.

Release 2.0 is a revision on all layers. Its RTL holds release 1.3's fix,
which synthesis builds like the rest, so the commit count's flops are on the
scan chains, and every spare cluster of both levels is full again.
