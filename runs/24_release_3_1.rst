.. ============================================================================
.. 24_release_3_1.rst : release 3.1, the result port's rate and BIST starts
.. ============================================================================

Run 24: release 3.1, the result port's rate and BIST starts
===========================================================

Release 3.1 mends two faults of release 3.0's RTL, findings G1 and G2 of
*GEMV Engine Design Review*, and lays both levels out again at 1 GHz. This
record gives the failing tests, the mends, the layout step that the new
netlist needed, the release run of commit ``5db778f`` and the figures
against release 3.0.

The faults
----------

G1, the result port at four fifths of its rate (*GEMV Engine
Specification*, sections 2.3.4 and 9). The result credit loop is 5 core
cycles: the partition spends a credit and registers its valid, the top
registers the beat and writes it into the partition's result FIFO, the
merge pops it and registers the credit, and the partition adds the credit
at the next edge. With ``RES_DEPTH`` at 4 each partition sent 4 beats in 5
cycles once its FIFO's first beats had left. The bench test
``result_rate`` holds ``res_tready`` at 0 for 4,000 core cycles after a
strip of L = 256 (empty, then dense), so that every partition holds its
result set and a full FIFO, and then at 1; it asks for the 128 beats in 128
consecutive cycles. On the RTL of release 3.0 (commit ``ffc72e6``, the
test added) it failed at both periods, in both simulators and in four
states::

    BENCH FAIL 4184.500 ns result_rate: empty strip: 128 result beats took 156 cycles with res_tready held at 1, expected 128 in 128; res_tvalid low in 28 cycles, gaps after beats 4 8 12 16 20 24 28 35 39 43 47 51 55 59 67 71 75 79 83 87 91 99 103 107 111 115 119 123 (0 to 127)

G2, an index write accepted right behind a BIST start (*GEMV Engine
Interface*, section 8.4). The core sets the acknowledge and the BIST start
at one edge, and the halves' in-use flag rises one core cycle later; the
two cross to fabric_clk in separate synchronizers, and the slave judged
the next access by the synchronized in-use flag alone. The constraints
bound each crossing to one core period and ignore clock latency, so
nothing bounded the order of the two. The test ``bist_back_to_back`` writes
``BIST_CTRL`` and then, with no idle cycle, an index word of either half,
a ``HALF_STATE`` read and a ``COMMIT``, at ten phases of the core clock
against fabric_clk, and asks for ERROR, 0 and ERROR. A build with
``LATE_IN_USE`` and the plusarg ``+late_in_use`` delays the in-use flag by
one core cycle in simulation (the sign-off command's design check refuses
a bench that reaches into the design, so the delay is a build option). On
the RTL of release 3.0 it passed without the delay, and with it the index
write got OKAY in 2 of 10 cases at 1 GHz (seeds 1 and 2, and in Verilator)
and in 6 and 7 of 10 at 900 MHz. ``HALF_STATE`` read 0 and the ``COMMIT``
got ERROR in every case.

The mends (commit ``b282924``):

* ``RES_DEPTH`` is 5, so the credits cover the loop. The partition's
  credit counter keeps its width; the top's four result FIFOs grow by one
  64-bit entry each.
* The AHB-Lite slave marks both halves pending from the OKAY of a BIST
  start until the synchronized in-use flags show the run, as it does for a
  committed half, so the order of the two synchronizers no longer matters
  for the rise. The fall of the in-use flag before a start comes at least
  one core cycle ahead of the acknowledge (the idle register follows the
  halves' flags), so a stale 1 at the moment the pending flags are set
  would need the in-use route to be longer than the acknowledge's by more
  than a core cycle and a fabric cycle, against the one-core-period bound
  of each.

With them both tests pass, ``bist_back_to_back`` also with the delay at
both periods and seeds 1 and 2, and every other bench run passes
unchanged.

The other credit loops were read against their depths in the same way:

* descriptors: a walker spends a credit when it loads a column, the
  descriptor reaches the partition's FIFO head 5 cycles later, the
  partition pops it when the column's tiles are read (8 cycles a tile),
  and the credit comes back 3 cycles after the pop. Full rate needs two
  credits; ``DESC_DEPTH`` gives 4.
* weight lanes: a lane's 512 beat credits are its ring of 64 slots of 8
  beats, returned 8 at a time when a slot is read, so the port can fill
  the ring at one beat a cycle, and in steady state the rate is that of
  the partition, one beat a cycle.

Layout
------

The flow ran unchanged on the new netlists first. The partition closed as
before (+31.7 ps at the flow's estimate). The top missed by 35.8 ps at the
flow's estimate, on ``w1_tvalid`` into the enables of the w1 port
registers' two clock gates (release 3.0: +28.0 ps)::

    Startpoint: w1_tvalid (input port clocked by core_clk)
    Endpoint: u_ingress_w1.g_port[1].u_gate/u_icg
      473.0  473.0   clock network delay (propagated)
      600.0 1073.0 ^ input external delay
     1248.8   data arrival time
      309.3 1309.3   clock network delay (propagated)
      -61.3 1213.0   library setup time
      -35.8   slack (VIOLATED)

The acceptance gate sat 72 um west of the pin, between its loads, and the
enable ran from it through six buffers 160 um east to the gates. The gates
were placed at 126 um, beside their enable logic, and the tree builder
moved them 190 um to their 256 registers each (x near 316 um), after
placement and its repair had timed the enable to the old place. The gates
also come about 164 ps ahead of the mean register in the tree, by the
depth of the tree below them. Three builds followed, each judged at the
flow's estimate, then by the sign-off command's timing group:

=====  ==============================================  ==========  ==========  ==========
Build  Change                                          Top, flow   Top, sign-  Hold, sign-
                                                                   off         off (FF)
=====  ==============================================  ==========  ==========  ==========
1      new netlists, flow unchanged                    -35.8       not run     not run
2      port clock gates at their registers after       -84.9 at    not run     not run
       global placement                                global
                                                       route
3      as 2, with a copy of the acceptance gate for    +0.3        +4.8        +5.8
       each port's pair of gates, gates in SLVT
4      as 3, gates in their own threshold              +4.5        +13.2       +5.9
=====  ==============================================  ==========  ==========  ==========

Build 2 left the buffer tree of placement's first repair in place, now
timed over the real distance; the gate's enable and the idle logic, far
apart, both missed. Build 3 gave each port's two gates a copy of the
acceptance gate beside them, with the same inputs
(``flow/gates_at_registers.tcl``), and swapped them to an SLVT clock gate,
whose setup time is 17 ps shorter; the faster gate moved the port
registers' clock 69 ps ahead of the reference and the port data became
the worst paths. Build 4, the gates in their own cell, is the release's
layout (commit ``5db778f``): its DEF files equal the release run's, byte
for byte. Its worst top path at the flow is ``w1_tvalid`` into
``u_host.u_core_handshake.bist_start`` (+4.5 ps), the idle term that the
BIST start captures.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``5db778f``
with the locked limits beside it and the Makefile's default of 4 threads.
It built both levels to GDS with their views (DEF files equal to build
4's). Both levels signed off. When this record landed, 4 h 16 min in,
the run's last step, flat timing, was still running, and every other step
had passed::

    gemv_engine          pass    9318 s  SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
    gemv_part            pass    4589 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gemv_part_shift      pass    2140 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, ...
    gemv_engine_shift    pass    1677 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, ...
    scan_shift           pass     120 s  SCAN SHIFT PASS
    scan_checks          pass      58 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass    1151 s  CROSS SKEW PASS
    slvt_share           pass      22 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass      20 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       1 s  INSTANCES 128151 (cells and memories, flattened, without taps and fill)
    spares               pass       8 s  SPARES PASS: gemv_part and gemv_engine

The top's 30 checks passed, faults (8 of 8 deliberate faults caught) and
gatesim (24 of 24) among them. The top's figures::

    figures: bench_workload_start_ns=286 bench_workload_end_ns=33262 bench_tile_interval=8.05 bench_sparse_tile_interval=8.873 bench_prefetch_tile_interval=8.078 bench_shift_load_start_ns=1310 bench_shift_load_end_ns=3310 synth_cells=19374 die_area_um2=1.1564e+05 core_area_um2=1.1343e+05 cell_area_um2=5096 wire_length_um=4.7068e+05 power_mw=135.99 period_ns=1 setup_slack_ns=0.01322 hold_slack_ns=0.005912 timed_endpoints=50273 exceptions=14 excepted_endpoints=513 max_delays_ns=11

The partition's run took 76 minutes against release 3.0's 28 and the
top's longer in proportion; ``make ci`` ran beside it for its first 44
minutes, and the drc check's windows took most of the time.

The run wrote both levels' rows of ``runs/signoff.csv``. The partition's
goals check passed 2 of 2 items and the top's 3 of 3 (the locked goals, the die area at the partition and the tile
interval and die area at the top, and the configurations' period of at
most 1.0 ns at each level). The partition's figures::

    figures: bench_workload_start_ns=286 bench_workload_end_ns=33262 bench_tile_interval=8.05 bench_sparse_tile_interval=8.873 bench_prefetch_tile_interval=8.078 synth_cells=19759 die_area_um2=16982 core_area_um2=16693 cell_area_um2=4264 wire_length_um=2.1673e+05 power_mw=26.863 period_ns=1 setup_slack_ns=0.040363 hold_slack_ns=0.00717 timed_endpoints=45283 exceptions=2 excepted_endpoints=0

The bench runs took ``+period_ns=1.0``. The tile interval is 8.050 on four
dense strips (release 3.0: 8.055), 8.078 with prefetched rings (8.091) and
8.873 at 10% density (8.886); the result port's full rate shortens each
strip's drain. Beat to bank stays 5 cycles. The top's gatesim check passed every bench run on both netlists.

Flat timing on the run's parasitics (``tests/flat_timing``, run on this
build beside the release run once both levels had extracted, and again as
the run's own step) read::

    FLAT func slow setup 0.040 hold 0.026
    FLAT func fast setup 0.177 hold 0.006
    FLAT shift slow setup 0.767 hold 0.026 into_max 4.453 into_min 0.075 from_max 4.317 from_min 2.593
    FLAT shift fast setup 0.889 hold 0.006 into_max 4.723 into_min 0.026 from_max 4.624 from_min 2.541
    FLAT capture slow setup 0.767 hold 0.026
    FLAT capture fast setup 0.889 hold 0.006

``make ci`` passed on ``5db778f`` in a clean clone with an empty home
folder (12 passed, 44 min beside this run): mutants 29 of 30 and 20 of 20
at the top (survivor 26, the round-robin grant order, as since run 09) and
all at the partition, coverage 98.7% of lines and 97.8% of branches at
the top and 100% at the partition.

Before and after
----------------

The tables compare release 3.0 (run 23) with release 3.1 (this run), both
at 1 GHz, from ``runs/signoff.csv`` of each and the sign-off command's
reports. Slack is in ps.

===========  =======  ======  =========  =========  ========  ========
Level        Mode     Corner  Setup 3.0  Setup 3.1  Hold 3.0  Hold 3.1
===========  =======  ======  =========  =========  ========  ========
gemv_part    func     SS      +43.4      +40.4      +17.4     +15.8
gemv_part    func     FF      +230.6     +248.3     +7.3      +7.2
gemv_part    shift    SS      +1498.3    +1502.6    +17.4     +15.8
gemv_part    shift    FF      +1725.0    +1733.6    +7.3      +7.2
gemv_engine  func     SS      +32.3      +13.2      +31.6     +29.6
gemv_engine  func     FF      +173.3     +164.0     +7.1      +5.9
gemv_engine  shift    SS      +827.5     +767.2     +31.6     +29.6
gemv_engine  shift    FF      +919.7     +888.8     +7.1      +5.9
===========  =======  ======  =========  =========  ========  ========

Capture reads as shift at both levels. The top's worst setup path is
``w1_tvalid`` into ``u_host.u_core_handshake.bist_start``, the idle term
that the BIST start captures; the response registers that capture the
same term keep their useful skew (+44.0 ps of mean arrival at SS in this
build, ``5_cts_useful_skew.rpt``).

Power and the worst static drop, VDD then VSS, each accessed macro at
3.89 mW as in release 3.0:

===========  =====  ==============  ==============  ==============  ==============
Level        Load   Power 3.0 (mW)  Power 3.1 (mW)  IR 3.0          IR 3.1
===========  =====  ==============  ==============  ==============  ==============
gemv_part    func   26.88           26.86           0.132%, 0.137%  0.161%, 0.166%
gemv_part    shift  5.27            5.20            0.025%, 0.026%  0.030%, 0.033%
gemv_engine  func   136.02          135.99          1.254%, 1.244%  1.253%, 1.243%
gemv_engine  shift  6.82            7.11            0.124%, 0.123%  0.135%, 0.134%
===========  =====  ==============  ==============  ==============  ==============

The partition's drop grew by about 0.03 points at the same power; where
in the grid was not traced.

Sizes (``tests/size/instance_count.py``); cells count without taps and fill:

=================  =============  =============  ========  ========  ==========  ==========
Level              Instances 3.0  Instances 3.1  Hold 3.0  Hold 3.1  Spares 3.0  Spares 3.1
=================  =============  =============  ========  ========  ==========  ==========
gemv_part          23,381         22,962         1,053     912       280         280
gemv_engine (own)  35,522         36,284         3,004     3,267     406         420
flattened          129,046        128,151        7,216     6,915     1,526       1,540
=================  =============  =============  ========  ========  ==========  ==========

The top's four result FIFOs grew by one 64-bit entry each (256 flops and
their clock gates), and the spare clusters follow the registers' bins: 20
in the partition and 30 at the top, every one full, every register within
21.2 um and 37.1 um of one. The partition's synthesized cell area is
3,431.8 um2 against 3,428.4 in release 3.0, so its start utilization in
release 2.0's outline is 54.21% (54.19%); the floorplan check allows 0.5%
and passed.

SLVT share and leakage (``make leakage`` on build 4, standard cells only;
the memories' views are typical-only and the partition's views carry no
leakage, so the top's rows leave the partitions out):

===========  ======  =============  =============  ===============  ===============
Level        Corner  SLVT 3.0       SLVT 3.1       Leakage 3.0 uW   Leakage 3.1 uW
===========  ======  =============  =============  ===============  ===============
gemv_part    SS      3.1% (714)     3.1% (701)     119.9            112.8
gemv_part    TT                                    12.4             11.8
gemv_part    FF                                    7.5              7.3
gemv_engine  SS      7.8% (2,774)   9.4% (3,408)   302.1            296.4
gemv_engine  TT                                    39.0             39.1
gemv_engine  FF                                    23.8             24.1
===========  ======  =============  =============  ===============  ===============

The whole engine leaks 3,196.6 uW at SS, 2,535.4 at TT and 2,502.2 at FF
(release 3.0: 3,230.9, 2,537.7, 2,502.9).

``make insertion INSERTION_PARASITICS=extracted`` on build 4, top
registers minus partition registers, late means in ps:

============  ======  =========================================  =========================================
Clock         Corner  Release 3.0, partitions 0 to 3             Release 3.1, partitions 0 to 3
============  ======  =========================================  =========================================
core_clk      SS      -2.7, -12.0, +1.8, -4.9                    -8.9, -6.9, -1.8, -3.6
core_clk      FF      +5.9, +10.1, +8.8, +8.2                    -3.7, +6.6, +2.9, +4.7
test_clk0     SS      -1.8 (partition 0)                         +0.6 (partition 0)
test_clk0     FF      +2.8 (partition 0)                         +0.4 (partition 0)
============  ======  =========================================  =========================================

Every partition is within the 10 ps target at both corners in this build.
The same flow missed it for partition 1 in release 3.0's build, so the
spread between the corners follows the tree that each build gets; no step
of this run aimed at it.

The 900 MHz grade on this layout
--------------------------------

Build 4, whose DEF files equal the release's, timed at 1.111 ns
(``signoff run ... -D period=1111 --only timing``) reads setup +151.4 ps
in the partition and +124.2 ps at the top at SS in func, hold +7.2 and
+5.9 ps at FF (release 3.0's layout: +146.8 and +143.3 ps).

Not run
-------

* The release bars (``signoff run --release``) were not run on this
  build, for lack of time; release 3.0's passed.
* The 900 MHz grade on this layout was timed only (``--only timing``), not
  signed off in full; release 2.0, the signed-off 900 MHz grade, carries
  G1 and G2.
* ``bist_back_to_back`` cannot fail on release 3.0's RTL without the
  simulated delay, and models no metastability; a wrongly accepted index
  word shows only by its OKAY, since BIST and the next strip overwrite it.
  ``result_rate`` does not read the FIFOs' fill before ``res_tready``
  rises, and no test drains a strip while the next one computes at full
  result rate.
* The stale-flag case of G2's mend (an in-use fall reaching the slave
  after the start's acknowledge) rests on the one-core-period bound of
  each crossing and was reasoned, not simulated.
* Builds 1 to 3 were not run through sign-off in full; builds 1 and 2
  were not timed by the sign-off command.
* Which paths took the top's added SLVT cells (3,408 against 2,774) was
  not traced.
* The F3 cases cover each kind, lane and strip position at one of the two
  densities, alternating, not the full cross of 72; the answered-commit-lost
  path is untested; mutant 26 (the round-robin grant order) survives.
* The macros are typical-only, so every figure touching them is an
  estimate; DRC ran on the windows that the sign-off command draws.
