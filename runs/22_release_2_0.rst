.. ============================================================================
.. 22_release_2_0.rst : release 2.0, a revision on all layers
.. ============================================================================

Run 22: release 2.0
===================

Release 2.0 is a revision of both levels on all layers. It adds two stream
checks for review findings F3 and F4 (*GEMV Engine Interface*, section 11),
builds release 1.3's metal fix from the RTL, balances the top's clock to the
partitions' registers (run 21), and fixes the partition's drop beside bank 3
at its cause (run 20). This record gives the check design's review, the
failing tests on release 1.3, the RTL and its cost, and the release run of
commit ``7569426``.

Check design and review
-----------------------

The checks were written into the interface first: what each detects, the
``CHECK`` register that shows it, what clears it, what happens to the
flagged strip and the strips after it, and the driver's steps, with the
outcome wherever a check meets other events. Both sit at the top, where
the ports, ``tlast``, the walkers and the vector buffers are, so the
partition keeps release 1.3's logic. The design was then reviewed by
reading it, at limits, errors and mode changes, before any RTL. The review
found four faults, D1 to D4 in the review table (*GEMV Engine Design
Review*, section 2), each with its failing case, fix and covering test:

* D1 (high): the port hold could keep a healthy lane's port closed behind a
  partition that a missing tile had stopped, so the engine stopped for good.
* D2 (high): a missing tile in the last strip stopped the results before
  the driver's read after them.
* D3 (medium): a write-1-to-clear of ``vector_short`` could hide a second
  short vector in the same buffer.
* D4 (low): two outcomes at a fabric reset were stated wrongly or not at all.

Reading the bench against the RTL later found two more points, both fixed
in the interface: a flag may concern a strip paired after those decided,
and an extra tile with no later strip keeps the engine busy until core
reset. A run under the sign-off command's random start then showed a
healthy lane flagged after the first flag released the holds (tile_count
case 26, ``CHECK 00000009``, partition 3 flagged beside partition 0): a
released port's beats were added to its parked count. Each other lane now
stops pairing without a flag as soon as its parked side moves on.

Tests on release 1.3
--------------------

The bench gained the runs ``tile_count`` and ``vector_length`` inside the
twelve runs that the sign-off command allows: core_reset shares a run with
fabric_reset, and index_busy with bist, each test from a fresh reset of
both domains, and every existing case sends and checks what it did. Every
functional run also reads ``CHECK`` at each idle check and at its end and
fails unless it reads 0. The read outside the register map moved from
0x020, now ``CHECK``, to 0x024. On release 1.3's RTL (``7bc930d``), in
Verilator under the sign-off command and in the simulator, every new case
failed and no result row differed from the model; the lines show each
error going unflagged::

    wait rules: case 0, w0 two empty strips ahead of its walkers: ... WRONG: w0_tready 1 in 150 of 150 cycles and 48 beats of the third strip taken, two strips ahead of idle walkers; CHECK read answered AHB_ERROR
    tile count: case 5, extra tile on lane 1 of w0 (partition 1), first strip, high density: ... WRONG: CHECK ERROR with the faulty strip decided, tile_count[1] unflagged
    tile count: case 16, missing tile on lane 0 of w0 (partition 0), last strip, high density: ... results stopped at strip 50 beat 0 ...; WRONG: ... tile_count[0] unflagged
    tile count: case 26, mask count on lane 0 of w0 (partition 0), first strip, low density: ... results stopped at strip 80 beat 0 ...; WRONG: ... tile_count[0] unflagged
    tile count: case 41, partial tile on lane 1 of w1 (partition 3), first strip, high density: ... WRONG: ... tile_count[3] unflagged
    tile count: case 42, finding D2, lane cut after its first tile on lane 0 of w0 (partition 0), last strip, high density, length 256, read on a time-out: ... WRONG: ... tile_count[0] unflagged
    tile count: case 45, finding D1, missing tile on lane 0 of w0 (partition 0) with w0 two strips ahead of walker 1: WRONG: CHECK read answered AHB_ERROR
    vector length: case 1, one beat short (3 of 4 beats): ... WRONG: CHECK ERROR at the first result beat of the strip of length 64 on 3 beats
    vector length: case 2, many beats short (1 of 64 beats), after a legal strip of length 16: ... WRONG: ... strip of length 1024 on 1 beats
    vector length: case 5, shortest legal vector (1 beat, length 1): ... WRONG: CHECK read answered AHB_ERROR
    vector length: case 16, finding D3, vector for flagged buffer 1 held until the clear: WRONG: vec_tready 1 in 150 of 150 cycles and 4 beats taken with vector_short[1] set
    workload: read of 020 answered AHB_ERROR   (the final CHECK read of every existing functional run)

The F3 cases are an extra tile, a missing tile and a mask whose live-bit
count disagrees, each on all four lanes and in the first, a middle and the
last of three strips of a 32-element vector, 36 in all. Each position and
lane meets both densities, with density alternating over the cases, rather
than the full cross of 72, which would take about twice the run time. Four
partial tiles (one beat dropped, one per lane), the two wait rules and the
review cases D1, D2 and D4 follow. The F4 cases are one beat short, 63
beats short, both buffers short at once, and the shortest legal vectors (1
beat for L = 1, 2 for L = 17 and 32, 256 for 4,096, and 258, where the
count stops at 256), with clears and the outcomes at resets and BIST.

Eight deliberate faults are each caught by the bench, listed as
``[[fault]]`` entries: the three of release 1.3 and five in the checks (no
early flag, no port hold, holds kept after a flag, a vector of exactly
ceil(L/16) beats flagged, no clear). The early flag and the release of the
holds were first missed by the bench; the D2 and D1 cases were added for
them.

The RTL
-------

Each partition has a tile count unit (``rtl/top/tile_check.sv``) beside
the walkers. It counts the lane's present beats from the port register
and the live bits of the walker's descriptors, one edge late so that the
vector arbiter's grant path does not reach it, keeps one finished strip of
the side that is ahead and parks a second in that side's counter, and
holds the port's ``tready`` or the walker's next start beyond that. Each
walker compares its strip's last column with the index of its buffer's
last beat at the strip start, and the loader holds a flagged buffer.
``CHECK`` goes through the register handshake at 0x020. Nothing else of
the RTL changed. Synthesis counts the cost against the estimates of the
review table:

==============================  ==========  ========  ==========================
Logic                           Flops       Estimate  Note
==============================  ==========  ========  ==========================
tile count units (4)            188         about 100 each keeps two strips, both
                                                      counts at full width
vector length check             18          19        and its comparators in the
                                                      four walkers
register path and ``tlast``     9           none
top, synthesized                6,904 to    none      17,014 to 18,543 cells
                                7,119
==============================  ==========  ========  ==========================

The tile count check took twice its estimate because a port may run two
strips ahead of its walker, or a walker two strips ahead of its port, and
the check must count both sides of each strip in full to see every
difference.

Layout
------

Both levels were rebuilt from the RTL with the flow of runs 20 and 21. The
partition's grid joins the rail ends beside its banks to the straps just
past them (run 20). The top's tree is balanced to the partitions'
registers (run 21), its repairs aim setup at 40 ps, and its input ports
keep 4 ps of hold margin in every mode (12 ps in func and none in shift
before, run 21). Every spare cluster is full: 294 spares in 21 clusters of
the partition and 448 in 32 of the top, every register within 21.9 and
46.2 um of a cluster (release 1.3: 462 in 33, 19 used, 37.4 um). No spare
is used, and the commit count's flops are on the chains.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``7569426``
with the locked limits beside it and the Makefile's default of 4 threads.
It built both levels to GDS with their views and ended after 1 h 51 min,
exit 0::

    gemv_part            pass    1740 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          pass    3666 s  SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
    gemv_part_shift      pass     841 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench, 
    gemv_engine_shift    pass     665 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass      55 s  SCAN SHIFT PASS
    scan_checks          pass      29 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     444 s  CROSS SKEW PASS
    slvt_share           pass      13 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass       9 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       0 s  INSTANCES 125013 (cells and memories, flattened, without taps and fill)
    spares               pass       4 s  SPARES PASS: gemv_part and gemv_engine
    flat_timing          pass     867 s  FLAT TIMING PASS

The top's faults check caught all eight deliberate faults, its gatesim
check passed 24 of 24 runs on both netlists from three random starts and
from all ones, the new runs among them, and equiv and rtl passed at both
levels. Mutants: 29 of 30 caught at the top (survivor 26, the round-robin
arbiter's grant order, as since run 09) and 20 of 20 in control logic;
coverage 98.4% of lines and 97.6% of branches. The release bars ran on this
build after each level's run::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

Before and after
----------------

The table gives the worst slack of each mode and corner in ps, release 1.3
(run 19) against release 2.0 (this run), from the sign-off command's
reports.

============  =======  ======  =========  =========  ========  ========
Level         Mode     Corner  Setup 1.3  Setup 2.0  Hold 1.3  Hold 2.0
============  =======  ======  =========  =========  ========  ========
gemv_part     func     SS      +44.7      +49.7      +17.5     +17.3
gemv_part     func     FF      +281.2     +285.5     +6.7      +7.7
gemv_part     shift    SS      +1498.1    +1453.5    +17.5     +17.3
gemv_part     shift    FF      +1731.0    +1704.5    +6.7      +7.7
gemv_engine   func     SS      +19.5      +64.1      +25.3     +24.2
gemv_engine   func     FF      +201.8     +256.4     +6.8      +4.7
gemv_engine   shift    SS      +958.7     +957.1     +25.3     +24.2
gemv_engine   shift    FF      +1040.2    +1038.6    +6.8      +4.7
============  =======  ======  =========  =========  ========  ========

Capture reads as shift at both levels. The top's worst setup at SS in func
is now ``w0_tvalid`` into ``u_ingress_w0.strips[7]``, and its worst hold
at FF ``g_walk[2].u_descriptor.slice_x[110]`` into ``desc_x[110]``, a
top-internal path. Flat timing read setup +50 ps at SS in func (inside a
partition's dot-product row) and hold +5 ps at FF in func, shift and
capture (release 1.3: +28 ps, and +7 ps in func, +4 ps in shift and
capture).

The next table gives power and the worst static drop, VDD then VSS.

============  ======  ===========  ===========  ==============  ==============
Level         Load    Power 1.3    Power 2.0    IR 1.3          IR 2.0
============  ======  ===========  ===========  ==============  ==============
gemv_part     func    24.22 mW     24.14 mW     0.146%, 0.296%  0.127%, 0.127%
gemv_part     shift   5.22 mW      5.20 mW      0.029%, 0.040%  0.029%, 0.027%
gemv_engine   func    122.48 mW    122.49 mW    1.124%, 1.118%  1.122%, 1.115%
gemv_engine   shift   6.66 mW      6.68 mW      0.140%, 0.119%  0.127%, 0.120%
============  ======  ===========  ===========  ==============  ==============

The last gives the sizes (``tests/size/instance_count.py`` and ``make
check-spares``); cells count without taps and fill.

==================  =========  =========  ========  ========  ==========  ==========
Level               Cells 1.3  Cells 2.0  Hold 1.3  Hold 2.0  Spares 1.3  Spares 2.0
==================  =========  =========  ========  ========  ==========  ==========
gemv_part           22,547     22,555     785       763       294         294
gemv_engine (own)   33,818     34,774     3,694     3,261     462         448
flattened           124,006    125,013    6,834     6,313     1,638       1,624
==================  =========  =========  ========  ========  ==========  ==========

The top's own cells grew by 956 with the checks (1,529 in synthesis), while
the smaller port hold margin took 433 hold cells out. The top's wire length
grew from 457,435 to 469,667 um.

Clock insertion
---------------

``make insertion INSERTION_PARASITICS=extracted`` on this build gives the
top's registers minus the partitions' registers, late means in ps (run 21
gives release 1.3's figures by the same report):

============  ======  =======================================
Clock         Corner  Top minus partitions 0, 1, 2, 3
============  ======  =======================================
core_clk      SS      -3.9, -8.4, -0.1, -6.7
core_clk      FF      +5.9, +9.0, +9.2, +7.4
test_clk0     SS      -14.1 (partition 0)
test_clk0     FF      +0.5 (partition 0)
test_clk1     SS, FF  -4.9, -3.7 (partition 1)
test_clk2     SS, FF  -0.9, +0.8 (partition 2)
============  ======  =======================================

Every figure is within 10 ps but test_clk0 at SS, where the top's
registers run 14.1 ps ahead of partition 0's. The ECO's retune read it on
extracted wires (``7_eco_balance_levels.rpt``)::

    routed   shift_slow     top minus partition registers, late means: u_part0 -14.1  u_part1 -31.7  u_part2 -22.6  u_part3 -24.7
    shift    u_clk_part0  test_clk0  no cells (estimates' error -0.4 -0.3)
    retuned  shift_slow     top minus partition registers, late means: u_part0 -14.1  u_part1 -10.5  u_part2 -0.9  u_part3 -9.1
    retuned  shift_fast     top minus partition registers, late means: u_part0 +0.4  u_part1 +4.5  u_part2 +3.6  u_part3 +9.0

The gap at SS is 14.6 ps wider than at FF, so partition 0's test branch
is slower than the top's test_clk0 tree by more at SS than at FF. The flow
can only lengthen a partition's branch, which widens the gap at both
corners; the trial builds of run 21 read -1.2 and -2.3 ps there, so the
figure follows the tree that each build gets. Shortening partition 0's
test branch by about 10 ps at SS, about 5 ps at FF, would put both corners
within 10 ps. This target is listed as missed, with run 21's four attempts
and this build as its attempts; it costs nothing in timing (the top's hold
at FF in shift is +4.7 ps, and flat +5 ps).

The 4 ps move of flat setup in release 1.3
-------------------------------------------

Flat setup at SS in func moved from +32 ps (run 18) to +28 ps (run 19).
Both runs were timed again in copies of their builds, one corner at a time,
and gave +0.0322 and +0.0283 ns. The capture side and the data path are the
same in both; the port's input delay moved. Flat timing counts an input
port's delay from the register whose mid arrival (halfway between early and
late) is nearest the mean of all 35,475 core_clk sinks, but from that
register's late arrival, and late minus mid is about 35.5 ps for partition
2's registers and 39.3 ps for partition 1's. In run 19 the mean moved by
7 fs, from 417.3765 to 417.3839 ps, and the pick moved from partition 2 to
partition 1::

    run 18: 0.453 ^ u_part2/u_result_drain.result_value[347]$_DFF_P_/CLK   1.053 input external delay   1.418 arrival   1.451 required   0.032 slack
    run 19: 0.457 ^ u_part1/u_desc_fifo.g_entry[2].stored_x[125]$_DFF_P_/CLK   1.057 input external delay   1.422 arrival   1.451 required   0.028 slack

Most of the 7 fs is partition 1's 7,231 sinks arriving 0.032 ps later:
its clock root net ``_08197_`` (``u_clk_part1/_03_``), not rerouted, gained
0.009 fF of wire capacitance on its M5 segment at x = 121.45 um, which five
new M4 wires of the metal fix (``eco_count_0``, ``eco_count_0_n``,
``eco_count_1``, ``eco_count_1_keep``, ``eco_taken_2``) cross. Swapping
that net's parasitics between the runs does not move the figures back:
the 25 to 34 sinks within 10 fs of the mean have late arrivals from 452.7
to 458.0 ps, so the flat port figures carry about 5 ps of noise from the
pick, whatever the change. Only func at SS was traced.

What was not run or is open
---------------------------

* The top's registers on test_clk0 at SS, 14.1 ps ahead of partition 0's
  (above).
* The F3 cases cover each kind, lane and strip position at one of the two
  densities, alternating, not the full cross of 72.
* The macros are typical-only, so every figure touching them is an
  estimate; DRC ran on the windows that the sign-off command draws.
* ``make ci`` passed on ``7f1dd38`` in a clean clone with an empty home
  folder (12 passed, 17.0 min), beside this run, and again on ``a45b97d``
  (12 passed, 16.0 min), beside the release bars. A run in between failed
  in the partition's mutant check with a missing file of the sign-off
  command's own proof folder, after a second landing run had been started
  by mistake in the same folder and stopped; it was not counted.
