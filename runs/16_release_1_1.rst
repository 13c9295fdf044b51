.. ============================================================================
.. 16_release_1_1.rst : release 1.1, make signoff from a clean clone
.. ============================================================================

Run 16: release 1.1
===================

The run
-------

A clean clone of commit ``31e614c``, with the locked limits beside it,
ran ``make signoff`` at the Makefile's default of 4 threads. The first call
(``SIGNOFF_ARGS="--record --release"``) rebuilt both levels from the RTL to
GDS with their views (``HANDOFF SDC PASS``), and then its two whole runs
stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its remaining steps were stopped. The second call in the same clone,
``make signoff SIGNOFF_ARGS=--record``, found every layout stage up to date
by its inputs' content and ran the sign-off and the own checks. It took
8,436 s (2 h 21 min) (the layout and views of the first call had taken about 15 minutes) and ended with
these lines::

    gemv_part            pass    2238 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          pass    4719 s  SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, rec
    gemv_part_shift      pass    1075 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench,
    gemv_engine_shift    pass     941 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass     102 s  SCAN SHIFT PASS
    scan_checks          pass      49 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     937 s  CROSS SKEW PASS
    slvt_share           pass      15 s  SLVT SHARE PASS
    latency              pass       0 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass      14 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       1 s  INSTANCES 121499 (cells and memories, flattened, without taps and fill)
    flat_timing          pass    1443 s  FLAT TIMING PASS

Both levels end in SIGNOFF PASS in this one run, the shift loads pass
power and IR (PARTIAL is the verdict of a run limited to those two
checks), and every own check passes. The run recorded its figures into
``runs/signoff.csv``, which is committed with this record.

The release bars then ran on each level of this build, each into a folder
of its own, after the level's recording run (the bars compare the figures
with the record):

::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's took 3,768 s and its report carries ``"release": true``.

::

    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's started at once after the top's recording run, with 10 jobs, and
took 3,160 s; its report carries ``"release": true`` and its record check
passed all 22 items against the figures that run 16 recorded.

Before and after
----------------

Release 1.0.1 (run 14, the same layout as release 1.0) against release 1.1
(this run), from the sign-off command's reports of both ``make signoff``
runs and ``tests/size``; ``runs/compare_release.py`` printed the tables.
Slack in ps, worst of each mode and corner; IR is the worst static drop of
the two rails, in % of the supply, at the load named.

===========  =======  ======  ===========  =========  ==========  ========
Level        Mode     Corner  Setup 1.0.1  Setup 1.1  Hold 1.0.1  Hold 1.1
===========  =======  ======  ===========  =========  ==========  ========
gemv_part    func     SS      +55.4        +55.6      +24.8       +5.1
gemv_part    func     FF      +277.3       +270.0     +11.5       +1.6
gemv_part    shift    SS      +1516.3      +1503.1    +24.8       +5.1
gemv_part    shift    FF      +1731.9      +1731.8    +11.5       +1.6
gemv_part    capture  SS      +1516.3      +1503.1    +24.8       +5.1
gemv_part    capture  FF      +1731.9      +1731.8    +11.5       +1.6
gemv_engine  func     SS      +7.7         +38.6      +53.6       +21.7
gemv_engine  func     FF      +197.8       +209.3     +16.7       +2.4
gemv_engine  shift    SS      +921.4       +960.5     +53.6       +21.7
gemv_engine  shift    FF      +1018.4      +1036.6    +16.7       +2.4
gemv_engine  capture  SS      +921.4       +960.5     +53.6       +21.7
gemv_engine  capture  FF      +1018.4      +1036.6    +16.7       +2.4
===========  =======  ======  ===========  =========  ==========  ========

===========  =====  ================  ==============  ========  ======
Level        Load   Power 1.0.1 (mW)  Power 1.1 (mW)  IR 1.0.1  IR 1.1
===========  =====  ================  ==============  ========  ======
gemv_part    func   24.23             24.09           0.152%    0.135%
gemv_part    shift  5.30              5.22            0.038%    0.032%
gemv_engine  func   123.72            121.80          1.131%    1.121%
gemv_engine  shift  7.46              6.82            0.146%    0.133%
===========  =====  ================  ==============  ========  ======

=================  ===============  =============  ==========  ========
Level              Instances 1.0.1  Instances 1.1  Hold 1.0.1  Hold 1.1
=================  ===============  =============  ==========  ========
gemv_part          26,119           21,942         4,609       396
gemv_engine (own)  51,490           33,731         21,474      3,636
flattened          155,966          121,499        39,910      5,220
=================  ===============  =============  ==========  ========

Worst static drop by rail (``flow/ir_map.py`` on the ir check's voltages;
limits 2.0% at the top and 0.4% in the partition at the simulated load):

===========  ======  ==========================  ==========================
Level        Load    VDD worst, location (um)    VSS worst, location (um)
===========  ======  ==========================  ==========================
gemv_part    func    0.123% at (85.7, 27.3)      0.135% at (145.6, 18.4)
gemv_part    shift   0.032% at (18.2, 46.2)      0.031% at (15.4, 46.4)
gemv_engine  func    1.121% at (136.6, 114.3)    1.111% at (314.1, 113.9)
gemv_engine  shift   0.133% at (147.9, 2.4)      0.127% at (145.7, 2.7)
===========  ======  ==========================  ==========================

``runs/gemv_engine_ir_func.png`` now shows this run's map of the top at the
functional load (red at 2.0%); it showed run 12's before. The power of the
top falls by 1.9 mW at the functional load and 0.6 mW at the shift load,
the partition's by 0.14 and 0.08 mW: fewer delay cells and a shorter
clock trunk.

Clock insertion, late means at the registers (``make insertion``, the
layout tool's estimated parasitics), top registers minus the partitions'
registers through their clock pins:

==========  ==========  ==========  ==========  ==========
Build       func SS     func FF     shift SS    shift FF
==========  ==========  ==========  ==========  ==========
1.0.1       0.0 ps      +19.0 ps    +23.5 ps    +30.0 ps
1.1         -35.1 ps    -3.9 ps     -36.4 ps    -8.8 ps
==========  ==========  ==========  ==========  ==========

The top's registers sit at 583.0 ps (1.0.1) and 528.5 ps (1.1) late at SS
in func; the partitions' clock pins at 279.1 and 311.6 ps, with 304.0 and
252.0 ps of the partition's own insertion behind them. In 1.1 the test
modes keep the func balance (``5_cts_balance_partitions.rpt``: 4, 7, 3 and
6 buffers at the test-clock inputs of partition muxes 0 to 3). The SS
figure of 35 ps is where the tree builder put the partitions' branches; the
flow does not steer it.

Cross-level skew (``tests/cross_skew``): 54 of 54 boundary groups within
their bounds in both builds. The least room in hold was 62.0 ps (1.0.1,
shift SS, BIST outputs: 148.0 of 210 ps) and 109.3 ps (1.1, func SS, weight
lanes in: 89.7 of 199 ps); in setup 206.0 ps and 225.2 ps.

Flat timing at FF on this run's sign-off parasitics, every end under
30 ps, against each level alone on the same parasitics (the layout tool's
timer for each level, the open timer for the engine; the same comparison as
run 15's):

===================  =======  ====================  ======================
Class                Ends     Worst flat (ps)       Alone minus flat (ps)
===================  =======  ====================  ======================
func: inside part    15,875   +4.0                  0.0 (max 0.1)
func: top only       4,413    +2.4                  0.0 (max 0.1)
func: part -> top    12       +9.2                  21.0 mean, 31.8 max
func: port -> top    194      +6.0                  6.1 mean, 15.0 max
shift: inside part   29,672   +4.0                  0.0 (max 0.2)
shift: top only      7,448    +2.4                  0.0 (max 0.2)
shift: port -> top   131      +17.0                 0.2 mean, 0.5 max
===================  =======  ====================  ======================

Across the partition edge the flat engine keeps +9.2 ps of hold at FF in
func (``u_part2/u_result_drain.res_data[59]`` into
``u_merge.g_part[2].stored[59]``; 35.0 ps at the top alone) and the input
ports +6.0 ps (``vec_tlast``). The closest path of the engine lies inside
the top: the scan hop from ``u_merge.res_tlast`` into
``u_merge.g_part[2].u_fifo.g_entry[1].stored[29]``, +2.4 ps both flat and
at the top alone, where the flow's own extraction had read 5.6 ps.

The flat timing step of the release run (``tests/flat_timing``, the
sign-off parasitics of both levels, 2,004 nets joined at the partition
pins) gave::

    FLAT func slow setup 0.048 hold 0.020
    FLAT func fast setup 0.228 hold 0.002
    FLAT shift slow setup 0.960 hold 0.020 into_max 4.599 into_min 0.062 from_max 4.354 from_min 2.583
    FLAT shift fast setup 1.037 hold 0.002 into_max 4.760 into_min 0.017 from_max 4.663 from_min 2.522
    FLAT capture slow setup 0.960 hold 0.020
    FLAT capture fast setup 1.037 hold 0.002

Margins against release 1.0
---------------------------

==========================================  =============  =============  ==========
Margin                                      Release 1.0    Release 1.1    Kept
==========================================  =============  =============  ==========
Top setup at SS in func                     +7.7 ps        +38.6 ps       yes
Flat hold at FF in func                     +3 ps          +2.4 ps        no, -0.6
Flat hold at FF across the partition edge   +3 ps          +9.2 ps        yes
Top hold at FF                              +16.7 ps       +2.4 ps        positive
Partition hold at FF                        +11.5 ps       +1.6 ps        positive
==========================================  =============  =============  ==========

The flat hold at FF in func misses release 1.0's +3 ps by 0.6 ps. Release
1.0's closest flat path crossed the partition edge (an input port into the
top, counted from a partition register's clock); in this release the
closest flat path is a scan hop inside the top, which the top alone reads
the same. The flow aims every hold at 5 ps; its own extraction read that
hop at 5.6 ps and the sign-off command's at 2.4 ps, and the partition's
closest path, from its ``wt_data`` inputs, at 5.1 against 1.6 ps. Release
1.0 had shown the two within 0.3 ps on its closest paths, which set the
5 ps. The attempts at this margin were trial 3 (ECO at 3 ps: +3.0 ps flat,
flow parasitics), trial 4 and this release (ECO at 5 ps: +5.1 ps flat on
the flow's parasitics, +2.4 ps on the sign-off command's), and a third,
after the release run: the top's ECO stage alone run again on a copy of
this run's database with its aim at 9 ps, which covers the 3.5 ps between
the two extractions, then the top's final stage. It added 61 delay cells.
``signoff run signoff/gemv_engine.toml --only slack`` read setup +34.6 ps
and hold +6.7 ps, and a flat session at FF in func (the flat script's
session, on the sign-off parasitics of the new top and of this run's
partition) read hold +4.0 ps, on a scan hop inside each partition. The
flow now aims the top's ECO at 9 ps (commit ``1a32a8f``); no release run
has built it yet, so release 1.1 stands with +2.4 ps.

What was not run
----------------

* A release run with the top's ECO aimed at 9 ps (the third attempt above
  ran the ECO on a copy of this run's database, with the sign-off
  command's slack check and one flat session, not a whole run).
* DRC outside the windows that the sign-off command draws.
* Macro timing and power beyond the memories' typical-only views.
