.. ============================================================================
.. 18_release_1_2.rst : release 1.2, make signoff from a clean clone
.. ============================================================================

Run 18: release 1.2
===================

Release 1.2 times the memory macros at the kit's corner spread
(specification, section 4.2), adds spare cells to both levels
(specification, section 7.1; integration notes, section 9) and aims the
ECO after routing at 9 ps of hold at both levels. Run 17 gives the reads
and the two whole runs before this one.

The run
-------

A clean clone of commit ``7ec1517`` first ran ``make signoff
SIGNOFF_ARGS=--record`` without the locked limits beside it. Its
partition signed off with the lock check not applicable ("there is no
../shared/lock, so nothing was compared"), so that clone was stopped during
the top's whole run and set aside. A second clean clone of ``7ec1517``,
with the locked limits beside it, ran the same command at the Makefile's
default of 4 threads. It built both levels from the RTL to GDS with their
views in about 15 minutes (``HANDOFF SDC PASS``), and then ran the sign-off
and the own checks, 1 h 18 min in all, and exited 0 with these lines::

    gemv_part            pass    1110 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          pass    2462 s  SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, rec
    gemv_part_shift      pass     589 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench,
    gemv_engine_shift    pass     604 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass      55 s  SCAN SHIFT PASS
    scan_checks          pass      27 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     467 s  CROSS SKEW PASS
    slvt_share           pass      11 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass       8 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       0 s  INSTANCES 124006 (cells and memories, flattened, without taps and fill)
    spares               pass       3 s  SPARES PASS: gemv_part and gemv_engine
    flat_timing          pass     831 s  FLAT TIMING PASS

Both levels end in SIGNOFF PASS in this one run, with the lock check
passing; the shift loads pass power and IR (PARTIAL is the verdict of a run
limited to those two checks), and every own check passes. The run recorded
its figures into ``runs/signoff.csv``, which is committed with this record.

The release bars then ran on each level of this build, each into a folder
of its own, after the level's recording run:

::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's started when its recording run ended, beside the top's
recording run, with 4 jobs, and took 2,038 s; its report carries
``"release": true`` and its record check passed 19 of 19 items.

::

    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's started when the top's recording run ended, beside the flat
timing step, with 6 jobs, and took 2,544 s; its report carries
``"release": true`` and its record check passed 22 of 22 items against the
figures that this run recorded.

The layout repeated run 17's stage by stage where both were read, and every
sign-off figure below equals the one that run 17 gave.

Before and after
----------------

Release 1.1 (run 16) against release 1.2 (this run), from the sign-off
command's reports of both ``make signoff`` runs and ``tests/size``;
``runs/compare_release.py`` printed this run's columns, and run 16's come
from its record. Slack in ps, worst of each mode and corner; IR is the
worst static drop of the two rails, in % of the supply, at the load named.
Release 1.1 timed the macros with a flat 10% derate at every corner,
release 1.2 with the corner-scaled factors.

===========  =======  ======  =========  =========  ========  ========
Level        Mode     Corner  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
===========  =======  ======  =========  =========  ========  ========
gemv_part    func     SS      +55.6      +44.7      +5.1      +17.5
gemv_part    func     FF      +270.0     +281.2     +1.6      +6.7
gemv_part    shift    SS      +1503.1    +1498.1    +5.1      +17.5
gemv_part    shift    FF      +1731.8    +1731.0    +1.6      +6.7
gemv_part    capture  SS      +1503.1    +1498.1    +5.1      +17.5
gemv_part    capture  FF      +1731.8    +1731.0    +1.6      +6.7
gemv_engine  func     SS      +38.6      +19.5      +21.7     +25.3
gemv_engine  func     FF      +209.3     +201.8     +2.4      +6.8
gemv_engine  shift    SS      +960.5     +958.7     +21.7     +25.3
gemv_engine  shift    FF      +1036.6    +1040.2    +2.4      +6.8
gemv_engine  capture  SS      +960.5     +958.7     +21.7     +25.3
gemv_engine  capture  FF      +1036.6    +1040.2    +2.4      +6.8
===========  =======  ======  =========  =========  ========  ========

===========  =====  ==============  ==============  ======  ======
Level        Load   Power 1.1 (mW)  Power 1.2 (mW)  IR 1.1  IR 1.2
===========  =====  ==============  ==============  ======  ======
gemv_part    func   24.09           24.22           0.135%  0.296%
gemv_part    shift  5.22            5.22            0.032%  0.040%
gemv_engine  func   121.80          122.48          1.121%  1.124%
gemv_engine  shift  6.82            6.66            0.133%  0.140%
===========  =====  ==============  ==============  ======  ======

=================  =============  =============  ========  ========  ==========  ==========
Level              Instances 1.1  Instances 1.2  Hold 1.1  Hold 1.2  Spares 1.1  Spares 1.2
=================  =============  =============  ========  ========  ==========  ==========
gemv_part          21,942         22,547         396       785       0           294
gemv_engine (own)  33,731         33,818         3,636     3,694     0           462
flattened          121,499        124,006        5,220     6,834     0           1,638
=================  =============  =============  ========  ========  ==========  ==========

Instances are cells and memories without taps and fill; hold cells and
spares are among them. Both stay within the release's bounds: 124,006 of
125,000 instances and 6,834 of 10,000 hold cells.

Causes
~~~~~~

* **Hold at FF** rose at both levels, as the ECO now aims at 9 ps where it
  aimed at 5. The flow's own extraction read the closest paths at 9.1 ps
  (partition) and 9.2 ps (top) in its final report
  (``final    fast   hold   worst slack       9.1 ps``), and the sign-off
  command at 6.7 and 6.8 ps: the flow reads them 2.4 ps looser, which the
  9 ps aim covers with 3.7 ps to spare against +3 ps. The partition
  carries 389 more hold cells than in release 1.1 and the top 58 more;
  this run does not part the aim's share from that of the macro factors.
  The closest paths::

      gemv_part    hold FF  u_bank_arbiter.write_word[166]$_DFF_P_/QN -> g_bank[3].u_bank.u_macro/wd_in[38]     +6.7 ps
      gemv_engine  hold FF  u_ingress_w1.credits[1][9]$_SDFF_PP1_/QN -> g_walk[1].u_descriptor.slice_mask[3]$_DFF_P_/SI  +6.8 ps

  The partition's closest path is now its bank write data, whose hold
  check the corner scaling keeps at the macro's typical 50 ps at FF; the
  ``wt_data`` input path that set release 1.1's +1.6 ps reads +7.7 ps.
* **Partition setup at SS** fell from +55.6 to +44.7 ps on a path inside
  the dot-product rows (``u_operand_stage.operand_x[113]`` into
  ``g_dot[0].u_dot_row.product[238]``), which touches no macro. The
  partition was synthesized again with the macros at the slow corner's
  factors (19,277 cells, 19,294 before) and placed with 294 spares; the
  path moved with the new netlist and placement.
* **Top setup at SS** fell from +38.6 to +19.5 ps, on an input port path::

      w1_tvalid -> u_host.u_core_handshake.response_error$_DFFE_PP_/D   slack 0.0195 (MET)

  The port's budget of 600 ps counts from a reference register clocked at
  465.6 ps (``g_walk[0].u_walker.half_left[1]``), the capture register is
  clocked at 404.0 ps, 61.6 ps earlier, and 16 cells lie between the
  port and the register, 10 of them buffers of the flow's repairs. It passes; the flow's own timing at global
  route read -4.4 ps on the top and repaired it to +13.1 ps by its final
  report.
* **Partition IR at the functional load** rose from 0.135% to 0.296%
  (limit 0.4%) on VSS at (144.6, 93.4) um, at a row end beside bank 3,
  where the clock leaf buffer ``clkbuf_leaf_50_clk`` abuts the memory
  clock driver ``memory_clock_driver_3`` on one rail segment (the ir
  check's voltages: 2.071 mV and 2.022 mV at their pins). Both hang on
  one branch of the tree (``clknet_6_4__f_clk``), and the leaf clocks
  three registers of ``u_weight_input`` and six spare flops (clusters 17,
  19 and 20); the tree put it there once the spare flops were among its
  sinks. VDD's worst is 0.146%. Release 1.1's worst VSS drop lay at
  (145.6, 18.4) um, at the same row ends beside bank 3.
* **Power** at the functional load rose by 0.13 mW (partition) and
  0.68 mW (top), with the spare flops on the clock tree and the added hold
  cells; at the shift load it is within 0.16 mW of release 1.1.

Worst static drop by rail (``flow/ir_map.py`` on the ir check's voltages;
limits 2.0% at the top and 0.4% in the partition at the simulated load):

===========  ======  ==========================  ==========================
Level        Load    VDD worst, location (um)    VSS worst, location (um)
===========  ======  ==========================  ==========================
gemv_part    func    0.146% at (61.7, 68.8)      0.296% at (144.6, 93.4)
gemv_part    shift   0.029% at (105.8, 90.5)     0.040% at (144.6, 93.4)
gemv_engine  func    1.124% at (136.6, 114.3)    1.118% at (314.1, 224.1)
gemv_engine  shift   0.140% at (154.5, 2.4)      0.119% at (145.7, 2.7)
===========  ======  ==========================  ==========================

``runs/gemv_engine_ir_func.png`` now shows this run's map of the top at the
functional load (``flow/ir_map.py``, red at 2.0%); it showed run 16's
before.

Macro path classes
------------------

``runs/macro_paths.py`` on the sign-off command's paths, func, setup at SS
and hold at FF, in ps. Before: the release 1.1 rebuild under its flat 10%
derate (run 17). After: this run, with the corner-scaled factors.

===========  ===============================================  =========  =========  =========  =========
Level        Class                                            Setup      Setup      Hold       Hold
                                                              before     after      before     after
===========  ===============================================  =========  =========  =========  =========
gemv_part    address and control into the banks               +682.5     +667.0     +11.6      +14.7
gemv_part    write data into the banks                        +651.6     +578.4     +5.2       +6.7
gemv_part    bank reads into the operand registers            +400.4     +394.4     +95.7      +76.0
gemv_part    BIST compares                                    +126.1     +223.9     +48.5      +51.5
gemv_engine  address and control into the vector and index    +648.1     +582.2     +7.3       +12.7
             memories
gemv_engine  write data into the vector and index memories    +631.0     +558.2     +5.7       +8.8
gemv_engine  vector-buffer reads into the descriptors' x      +184.5     +102.2     +36.2      +52.6
gemv_engine  index reads into the walkers                     +296.8     +232.2     +47.1      +47.8
gemv_engine  BIST compares                                    +185.1     +180.2     +43.1      +47.4
===========  ===============================================  =========  =========  =========  =========

Where the worst path of a class does not start at a macro (the bank
reads' setup, the walkers, the descriptors' hold), the figure bounds the
macro's path from below; the script prints the worst slack of the ends
whose worst path starts at a macro beside it. The bank reads into the
operand registers lose 19.7 ps of hold at FF, as the fast macro gives its
data earlier (0.655 of the typical read against 0.9 before), and keep
+76.0 ps. The vector-buffer reads into the descriptors' x lose 82.3 ps of
setup at SS, as the slow read is timed at 357 ps against 240 before, and
keep +102.2 ps: the specification's known risk, the read paths against
the macros' timing, closes at both corners with the scaled factors. The
address and write-data classes lose 15 to 73 ps of setup as the macros'
setup check grows from 50 to 78 ps at SS, and keep more than 550 ps. No
class called for a change in the layout or the RTL.

Flat timing
-----------

The flat timing step of this run (``tests/flat_timing``, the sign-off
parasitics of both levels joined at the partition pins, the same
constraints with the macro factors of each corner) gave::

    FLAT func slow setup 0.032 hold 0.025
    FLAT func fast setup 0.219 hold 0.007
    FLAT shift slow setup 0.959 hold 0.025 into_max 4.617 into_min 0.036 from_max 4.188 from_min 2.626
    FLAT shift fast setup 1.040 hold 0.004 into_max 4.785 into_min 0.012 from_max 4.579 from_min 2.541
    FLAT capture slow setup 0.959 hold 0.025
    FLAT capture fast setup 1.040 hold 0.004
    FLAT TIMING PASS

Against release 1.1's flat step (run 16), worst slack in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
=======  ======  =========  =========  ========  ========
func     SS      +48        +32        +20       +25
func     FF      +228       +219       +2        +7
shift    SS      +960       +959       +20       +25
shift    FF      +1037      +1040      +2        +4
capture  SS      +960       +959       +20       +25
capture  FF      +1037      +1040      +2        +4
=======  ======  =========  =========  ========  ========

Flat hold at FF is +7 ps in func and +4 ps in shift and capture, at least
the +3 ps that this release keeps; flat setup at SS is +32 ps in func.

Cross-level skew and insertion
------------------------------

Cross-level skew (``tests/cross_skew``): 54 of 54 boundary groups within
their bounds. The least room in hold is 104.3 ps (shift and capture SS,
results out: 105.7 of 210 ps), in setup 230.3 ps (func SS, scan in: 126.7
of 357 ps). Release 1.1: 109.3 ps and 225.2 ps.

Clock insertion, late means at the registers (``make insertion``, the
layout tool's estimated parasitics), the top's core_clk (func) or
test_clk0 (shift) registers minus the partitions' registers through their
clock pins:

==========  ==========  ==========  ==========  ==========
Build       func SS     func FF     shift SS    shift FF
==========  ==========  ==========  ==========  ==========
1.1         -35.1 ps    -3.9 ps     -36.4 ps    -8.8 ps
1.2         -22.1 ps    +2.0 ps     -17.5 ps    +3.3 ps
==========  ==========  ==========  ==========  ==========

Global route
------------

Each level was judged at global route before detailed routing. The final
congestion reports show no overflow at either level (tightest gcell 104%
of what detailed routing can fill in the partition, 103% at the top). The
flow's own timing after the repairs at global route read setup +30.2 ps
and hold +5.3 ps (FF) in the partition, and setup -4.4 ps (SS) and hold
+5.3 ps at the top; the ECO stage after routing brought the top to +13.1 ps
of setup and both levels to 9.1 and 9.2 ps of hold by the flow's own
extraction. The router left no marker, and the sign-off drc check passed.

Spares
------

``make check-spares`` on this run's routed levels:

::

    SPARES PASS: 294 cells in 21 clusters, every register within 21.9 um of one
    SPARES PASS: 462 cells in 33 clusters, every register within 37.4 um of one

The farthest registers are ``u_weight_input.g_entry[0].stored[136]``
(partition) and ``u_ingress_w0.g_port[0].stored[211]`` (top).

What was not run
----------------

* No metal-only change was made with the spares, and the sign-off
  command's ``frozen`` check was not run on one.
* DRC outside the windows that the sign-off command draws.
* Macro timing and power beyond the scaled typical views: the memories
  have no slow or fast view.
* The flat class analysis of run 16 (each flat end against each level
  alone) was not repeated; the flat figures above are the flat step's
  worst slacks.
