.. ============================================================================
.. 23_release_3_0.rst : release 3.0, the 1 GHz grade
.. ============================================================================

Run 23: release 3.0, the 1 GHz grade
====================================

Release 3.0 closes the engine at a core clock of 1 GHz as a drop-in for
release 2.0: the same outlines, pins, ports and port budgets in ps, the same
cycle limits and the same interface (*GEMV Engine Specification*, section
4.3). This record gives the paths of release 2.0 at 1.000 ns by class, the
builds that closed them, the release run of commit ``9c78d40`` and the
figures against release 2.0.

Paths of release 2.0 at 1.000 ns
--------------------------------

Before any change the core period became one variable of the constraints
and the flow (``CORE_PERIOD_PS``), and ``make path-classes``
(``flow/path_classes.tcl``) grouped the failing setup endpoints of a level
in func at SS by the class of their path. Release 2.0's routed levels were
timed at 1.000 ns on the sign-off command's extracted parasitics of run 22
(both levels' databases and SPEF from the release clone), and flat timing
of the whole engine at SS in func grouped its endpoints by the level at
each end (``flow/flat_classes.tcl``, release 2.0's flat reference). The
table gives the endpoints below 0 ps and the worst slack of each class.

=======  ===============================  =========  ==========  =================================================
Level    Class                            Endpoints  Worst (ps)  Worst path
=======  ===============================  =========  ==========  =================================================
part     dot-product row                  43         -62.0       ``u_operand_stage.operand_x[49]`` to
                                                                 ``g_dot[0].u_dot_row.product[110]``
part     accumulator                      64         -37.8       ``u_accumulator_bank.g_port[1].base_held[0]`` to
                                                                 ``g_row[23].value[27]``
part     memory test (other)              1          -0.8        ``u_mbist.check_value[1]`` to ``fail[0]``
part     macro read to dot-product row    0          met
part     arbiter to bank address          0          met
part     partition ports                  0          met
top      weight port in                   259        -53.6       ``w0_tvalid`` to ``u_ingress_w0.strips[6]``
top      weight ingress                   1          -13.9       ``u_ingress_w1.lane_valid[0]`` to ``credits[0][9]``
top      vector port                      1          -3.0        ``vec_tvalid`` to ``u_vector.ready_q``
top      result port, walkers, merge,     0          met
         stream checks, crossings
flat     inside a partition               428        -61         the partition's dot-product row, as above
flat     port to top                      49         -34         ``w0_tvalid`` to ``u_ingress_w0.strips[7]``
flat     top to top                       1          -14         ``u_ingress_w1.lane_valid[0]`` to ``credits[0][9]``
flat     across the partition boundary    0          met
=======  ===============================  =========  ==========  =================================================

A placement of release 2.0's netlists at 1.000 ns (the flow's placement
stage, which repairs at the period it is given, on estimated wires with
ideal clocks) left one dot-product row endpoint at -7.4 ps in the
partition and none at the top. The top's port paths fail only once the
tree is in: each port delay counts from the late arrival of a register at
the mean insertion of about 467 ps at SS, and each capture register from
its early arrival, so the 5% derates take about 45 ps of the 365 ps that a
weight input leaves, before any skew.

Closure
-------

Each step below was judged at the flow's own timing of the routed level
and then by the sign-off command's timing group (``signoff run --only
timing``) on the trial build. Slack is the worst at SS in func, in ps.

=====  ==============================================  ===========  ===========  ===========  ===========
Trial  Change                                          Part, flow   Part, sign-  Top, flow    Top, sign-
                                                                    off                       off
=====  ==============================================  ===========  ===========  ===========  ===========
1      release 2.0's netlists laid out at 1.000 ns     +35.2        not run      +26.5        not run
2      synthesis at 1.000 ns, same structure           +52.7        +59.7        0.0          0.0 (latch),
                                                                                              +12.0 real
3      partition outline fixed at release 2.0's        +35.5        as trial 4   -3.4         not run
4      useful skew on the register read's response     +35.5        +43.4        +29.2        +23.5
       registers
5      test clocks retuned both ways, latch false      +35.5        +43.4        +21.9        +29.3
       path from core_clk only
7      spare flops off the partitions' branches        +35.5        +43.4        +19.7        +32.3
=====  ==============================================  ===========  ===========  ===========  ===========

* Trial 1 (commit ``9d0995c``) laid release 2.0's netlists out again with
  every stage at 1.000 ns. The flow's own repairs at the new period
  (sizing, buffering and threshold swaps) closed the partition's
  dot-product and accumulator classes, and the top's weight port class to
  +26.5 ps at the flow's estimate. Nothing in the floorplan had to move for the partition.
* Trial 2 synthesized both levels at 1.000 ns with the same structure and
  settings. The partition's cell area grew from 8,899.4 to 8,932.2 um2,
  and the flow, which then sized the core from the netlist, widened the
  partition from 167.724 to 168.372 um and the top with it, which a
  drop-in may not do. The sign-off command read the partition at +59.7 ps.
  The top's worst figure was 0.000 ps: a lockup latch between partitions
  1 and 2 borrowed 5.8 ps in func, where a partition's ``scan_out`` reaches
  it in half a period; its real worst path was ``w1_tvalid`` into
  ``u_host.u_core_handshake.response_error`` at +12.0 ps::

      Startpoint: w1_tvalid (input port clocked by core_clk)
      Endpoint: u_host.u_core_handshake.response_error$_DFFE_PP_
        466.2  466.2   clock network delay (propagated)
        600.0 1066.2 v input external delay
       1337.8   data arrival time
        397.7 1397.7   clock network delay (propagated)
       1342.3   data required time
          4.5   slack (MET)          (the flow's figure; sign-off +12.0)

  The port delay counts from the reference register's late arrival
  (466.2 ps) and the capture register from its early one (397.7 ps), so
  the derates of the 467 ps insertion and the skew take 68 ps of the
  365 ps.
* Trial 3 (``ccc9784``) kept release 2.0's partition core width of
  166.644 um (``config(core_width)``), so both outlines and LEF footprints
  stay and the start utilization follows the netlist: 54.2% (cells
  3,428.4 um2 and banks 5,617.9 um2 in a core of 166.644 x 100.170 um).
  The top's worst path was the same, at -2.2 ps at the flow's estimate.
* Trial 4 (``fd246b0``) took the useful skew step for that class. The
  response registers capture the engine's idle state, in which a weight
  beat accepted in the same cycle counts (*GEMV Engine Interface*,
  section 8.3), and their other paths cross to or from fabric_clk under
  bounds that ignore clock latency, so a later clock costs no other path.
  One BUFx2 on each of their 7 clock nets after the tree moved their mean
  arrival by +36.8 ps at SS (``5_cts_useful_skew.rpt``), within the
  sign-off command's 50 ps from the mean for port registers. The top rose
  to +29.2 ps at the flow and +23.5 ps at sign-off. The same step also
  made the latch hop false in func (``2c3c1dd``, from core_clk only after
  a first version cut the crossing bound of two chains whose top segment
  ends on a fabric_clk flop, which the constrained check failed).
* Trial 5 (``9af18de``) took the retune of the test clocks in both
  directions. Where the top's registers run ahead of partition 0 on
  test_clk0, the ECO now lengthens the top's own test-clock branches
  ahead of the ``u_clk_core`` and ``u_clk_fabric`` muxes, which changes
  shift and capture only. It added nothing in this build, where the top
  was not early; a separate trial build, whose ECO first made partition
  0's test branch slow (the top 64.6 ps ahead at SS), ended at -3.0 ps at
  SS and +1.1 ps at FF with one HB2xp67 at each root mux. That forcing
  edit was not kept. The insertion report then showed 2 top registers on test_clk1
  21.5 ps after partition 1's at SS and 6 on test_clk2 13.1 ps after
  partition 2's at FF: spare flops of clusters anchored on lockup latches,
  which run on a partition's clock.
* Trial 7 (``fc1d48c``, trial 6 being its first half) anchors each spare
  cluster on a flop, and a cluster in a bin of latches alone takes the
  clock of the level's nearest flop, so no spare flop hangs on a
  partition's branch. Its layout is the release's: the release run built
  the same DEF files, byte for byte, from a clean clone.
* Two release runs were stopped before the third. The first (``fc1d48c``)
  would have failed the project's four-state check, which asked for 600
  fabric edges in waits counted in core cycles (581 at 1 GHz; ``make ci``
  showed it, and the bound now follows the clock ratio, ``833c8ef``). The
  second (``833c8ef``) failed the partition's power and IR checks, which
  named the workload run ``test=workload`` after the bench runs had taken
  ``+period_ns=1.0`` into their names; the loads now name
  ``test=workload,period_ns=1.0`` (``9c78d40``).

No other step of the list was needed: no floorplan move and no RTL
change, since no report showed a path that the layout could not close.
The threshold swaps and sizing are the flow's own repairs at the new
period, within the SLVT cap (below). ``make path-classes
CLASS_SLACK_PS=50`` on the release build, at the flow's own extraction,
leaves these classes within 50 ps of failing::

    # gemv_part, func, slow corner, period 1000 ps, endpoints below 50 ps, extracted
    dot-product row                         8       35.5  u_operand_stage.operand_x[43]$_DFF_P_/QN -> g_dot[0].u_dot_row.product[94]$_DFF_P_/D
    # gemv_engine, func, slow corner, period 1000 ps, endpoints below 50 ps, extracted
    weight port in                         22       28.0  w1_tvalid -> u_ingress_w1.g_port[0].u_gate/u_icg/ENA
    weight port out                         1       38.1  u_host.u_core_handshake.bist_start$_SDFF_PP0_/QN -> w1_tready

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``9c78d40``
with the locked limits beside it and the Makefile's default of 4 threads.
It built both levels to GDS with their views and ended after 1 h 48 min,
exit 0::

    gemv_part            pass    1651 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          pass    3639 s  SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
    gemv_part_shift      pass     721 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench,
    gemv_engine_shift    pass     895 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass      47 s  SCAN SHIFT PASS
    scan_checks          pass      23 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     386 s  CROSS SKEW PASS
    slvt_share           pass      11 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass       7 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       0 s  INSTANCES 129046 (cells and memories, flattened, without taps and fill)
    spares               pass       3 s  SPARES PASS: gemv_part and gemv_engine
    flat_timing          pass     807 s  FLAT TIMING PASS

Both levels' goals passed, the core period among them::

    goals: bench_tile_interval 8.055 (at most 8.2); die_area_um2 1.1564e+05 (at most 1.16e+05); period_ns 1 (at most 1)

The top's faults check caught all eight deliberate faults, its gatesim
check passed every bench run on both netlists from three random starts and
from all ones, and equiv and rtl passed at both levels. Mutants: 29 of 30
caught at the top (survivor 26, the round-robin grant order, as since run
09) and 20 of 20 in control logic; coverage 98.4% of lines and 97.6% of
branches. Every bench run took ``+period_ns=1.0``; the tile interval is
8.055 on four dense strips (8.054 at 900 MHz), 8.091 with prefetched rings
and 8.886 at 10% density (8.777 at 900 MHz, with the fabric clock, which
carries the index loads, unchanged; the cause was not traced). The power check confirmed that the workload runs the core
clock at the period that func signs off::

    period/clk: the workload test=workload,period_ns=1.0 runs clk at 1 ns, and the mode func signs it off at 1 ns

Flat timing, now from the mean clock arrival of the top's registers
(core_clk 423.3 ps over 6,754 registers at SS), read::

    FLAT func slow setup 0.039 hold 0.027
    FLAT func fast setup 0.182 hold 0.007
    FLAT shift slow setup 0.827 hold 0.027 into_max 4.459 into_min 0.060 from_max 4.336 from_min 2.590
    FLAT shift fast setup 0.920 hold 0.007 into_max 4.726 into_min 0.017 from_max 4.660 from_min 2.528
    FLAT capture slow setup 0.827 hold 0.027
    FLAT capture fast setup 0.920 hold 0.007

Each accessed macro counts at least 3.89 mW: the banks' Liberty power in
the workload was 2.880 to 2.941 mW (with 1.02 mW added), the vector
buffers' and the index's 2.819 to 2.827 mW (with 1.08 mW added). The
release bars ran on this build::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

At the top the bars' faults check caught 8 of 8 and its record check found
all 22 figures within 2% of this run's ``runs/signoff.csv``.

Before and after
----------------

The tables compare release 2.0 (run 22, at 900 MHz) with release 3.0
(this run, at 1 GHz), from the sign-off command's reports
(``runs/compare_release.py``). Slack is in ps.

===========  =======  ======  =========  =========  ========  ========
Level        Mode     Corner  Setup 2.0  Setup 3.0  Hold 2.0  Hold 3.0
===========  =======  ======  =========  =========  ========  ========
gemv_part    func     SS      +49.7      +43.4      +17.3     +17.4
gemv_part    func     FF      +285.5     +230.6     +7.7      +7.3
gemv_part    shift    SS      +1453.5    +1498.3    +17.3     +17.4
gemv_part    shift    FF      +1704.5    +1725.0    +7.7      +7.3
gemv_engine  func     SS      +64.1      +32.3      +24.2     +31.6
gemv_engine  func     FF      +256.4     +173.3     +4.7      +7.1
gemv_engine  shift    SS      +957.1     +827.5     +24.2     +31.6
gemv_engine  shift    FF      +1038.6    +919.7     +4.7      +7.1
===========  =======  ======  =========  =========  ========  ========

Capture reads as shift at both levels. The slack by path class at SS in
func, at 1.000 ns, before (release 2.0's layout, sign-off parasitics) and
after (release 3.0's layout, the flow's extraction):

=======  ===============================  ========================  ========================
Level    Class                            2.0 at 1 GHz              3.0 at 1 GHz
=======  ===============================  ========================  ========================
part     dot-product row                  -62.0 ps, 43 failing      +35.5 ps, none failing
part     accumulator                      -37.8 ps, 64 failing      above +50 ps
part     macro read, arbiter, ports       met                       above +50 ps
top      weight port in                   -53.6 ps, 259 failing     +28.0 ps, none failing
top      weight ingress, vector port      -13.9 and -3.0 ps         above +50 ps
top      weight port out                  met                       +38.1 ps
flat     inside a partition               -61 ps                    +39 ps (sign-off SPEF)
=======  ===============================  ========================  ========================

Power and the worst static drop, VDD then VSS; the 1 GHz loads count each
accessed macro at 3.89 mW:

===========  =====  ==============  ==============  ==============  ==============
Level        Load   Power 2.0 (mW)  Power 3.0 (mW)  IR 2.0          IR 3.0
===========  =====  ==============  ==============  ==============  ==============
gemv_part    func   24.14           26.88           0.127%, 0.127%  0.132%, 0.137%
gemv_part    shift  5.20            5.27            0.029%, 0.027%  0.025%, 0.026%
gemv_engine  func   122.49          136.02          1.122%, 1.115%  1.254%, 1.244%
gemv_engine  shift  6.68            6.82            0.127%, 0.120%  0.124%, 0.123%
===========  =====  ==============  ==============  ==============  ==============

Sizes (``tests/size/instance_count.py``); cells count without taps and fill:

=================  =============  =============  ========  ========  ==========  ==========
Level              Instances 2.0  Instances 3.0  Hold 2.0  Hold 3.0  Spares 2.0  Spares 3.0
=================  =============  =============  ========  ========  ==========  ==========
gemv_part          22,559         23,381         763       1,053     294         280
gemv_engine (own)  34,777         35,522         3,261     3,004     448         406
flattened          125,013        129,046        6,313     7,216     1,624       1,526
=================  =============  =============  ========  ========  ==========  ==========

The partition's repairs at 1 GHz added 290 hold cells, the top's took 257
out. The spare clusters follow the registers' bins: 20 in the partition
(21 in release 2.0) and 29 at the top (32), every one full, every
register within 19.9 um and 41.6 um of one.

SLVT share and leakage (``make leakage``, standard cells only; the
memories' views are typical-only and add a fixed 128.9 uW each at every
corner, and the partition's views carry no leakage, so the top's rows
leave the partitions out):

===========  ======  =============  =============  ===============  ===============
Level        Corner  SLVT 2.0       SLVT 3.0       Leakage 2.0 uW   Leakage 3.0 uW
===========  ======  =============  =============  ===============  ===============
gemv_part    SS      2.9% (652)     3.1% (714)     105.2            119.9
gemv_part    TT                                    10.9             12.4
gemv_part    FF                                    6.7              7.5
gemv_engine  SS      5.1% (1,755)   7.8% (2,774)   225.5            302.1
gemv_engine  TT                                    27.2             39.0
gemv_engine  FF                                    16.5             23.8
===========  ======  =============  =============  ===============  ===============

The whole engine, the top and four partitions with their memories, leaks
3,230.9 uW at SS, 2,537.7 at TT and 2,502.9 at FF (release 2.0: 3,095.4,
2,519.8, 2,492.5). Of the standard cells' growth at SS over both levels
(+91.3 uW), 75.0 uW are the top's SLVT cells (195.1 uW against 120.1),
from the repairs at the shorter period; which paths took them was not
traced. Both SLVT shares stay far under the 35% cap.

The partition's start utilization is 54.19% against the specification's
54%, since its core keeps release 2.0's 166.644 x 100.170 um: synthesis at
1 GHz gave 32.8 um2 more cell area (8,932.2 against 8,899.4 um2 in the
synthesis report), of which 15.3 um2 are buffers and inverters, 14.6 um2
other logic sized up, 3.0 um2 adders and XOR gates and none flops; by
threshold, LVT cells grew by 106.9 um2 and RVT fell by 90.8 um2. This is
the grade's one deviation from the floorplan figures; the floorplan check
allows 0.5% and passed.

Clock insertion
---------------

``make insertion INSERTION_PARASITICS=extracted`` on this build, top
registers minus partition registers, late means in ps:

============  ======  =========================================  =========================================
Clock         Corner  Release 2.0, partitions 0 to 3             Release 3.0, partitions 0 to 3
============  ======  =========================================  =========================================
core_clk      SS      -3.9, -8.4, -0.1, -6.7                     -2.7, -12.0, +1.8, -4.9
core_clk      FF      +5.9, +9.0, +9.2, +7.4                     +5.9, +10.1, +8.8, +8.2
test_clk0     SS      -14.1 (partition 0)                        -1.8 (partition 0)
test_clk0     FF      +0.5 (partition 0)                         +2.8 (partition 0)
test_clk1     SS, FF  -4.9, -3.7 (spare flops)                   no top register
test_clk2     SS, FF  -0.9, +0.8 (spare flops)                   no top register
============  ======  =========================================  =========================================

test_clk0 is within 10 ps at both corners, and no spare flop hangs on a
partition's clock any more. Partition 1 misses the target in func by
2.0 ps at SS and 0.1 ps at FF. Its gap before any chain was +9.3 ps at SS
and +27.7 ps at FF at the tree stage (``5_cts_balance_levels.rpt``), so
its branch is 18 to 22 ps faster against the top's registers at FF than
at SS; the top's tree, with its long wires, slows relatively more at FF.
A chain cell adds about 22 ps at SS and 14 ps at FF, so no chain fits both
corners into 10 ps, and the ECO's retune on extracted wires kept the one
that the tree stage chose::

    routed   slow           top minus partition registers, late means: u_part0 -2.8  u_part1 -12.1  u_part2 +1.8  u_part3 -4.8
    routed   fast           top minus partition registers, late means: u_part0 +5.9  u_part1 +10.1  u_part2 +8.7  u_part3 +8.3
    func     u_clk_part1  core_clk   BUFx4_ASAP7_75t_SL (estimates' error -0.1 -0.1)

The trials read partition 1 at -8.9 and +8.4 ps (trial 4) and -5.9 and
+4.6 ps (trial 5), so the spread follows the tree that each build gets. A
trial of the retune that also resized partition 1's own tree buffer read
-7.0 and +11.4 ps and resized the test clock input buffers, which the
hand-off views would see; it was not kept. The miss costs no timing: the
top's hold at FF is +7.1 ps and flat +7 ps.

The 900 MHz grade on this layout
--------------------------------

The release build timed at 1.111 ns (``signoff run ... -D period=1111
--only timing``, on trial 7's build, whose DEF files equal the release's)
reads setup +146.8 ps in the partition and +143.3 ps at the top at SS in
func, hold +7.3 and +7.1 ps at FF, against release 2.0's +49.7 and
+64.1 ps. The partition's port budgets then follow the period (444 and
667 ps). At that period the sdc check fails its one target item by
design, since the design files name the 1 GHz target: ``target/clk:
1.111 ns (at most 1), the shortest period of any mode, against the
design's target_ns``.

Not run
-------

* Partition 1's registers in func, 12.0 ps after the top's at SS and
  10.1 ps before them at FF, against the 10 ps target (above).
* The 900 MHz grade on this layout was timed only (``--only timing``),
  not signed off in full; the full sign-off at 1.111 ns is release 2.0's.
* The paths of the classes "after" were read at the flow's own
  extraction; the sign-off command's figures are in the slack table.
* Which paths took the top's added SLVT cells was not traced.
* The F3 cases cover each kind, lane and strip position at one of the two
  densities, alternating, not the full cross of 72; the answered-commit-lost
  path is untested; mutant 26 (the round-robin grant order) survives, as
  since run 09.
* The macros are typical-only, so every figure touching them is an
  estimate; DRC ran on the windows that the sign-off command draws.
* ``make ci`` passed on ``9c78d40`` in a clean clone with an empty home
  folder (12 passed, 16.4 min), beside this run. A CI run on ``fc1d48c``
  failed the four-state check (above), and one on ``833c8ef`` passed.
