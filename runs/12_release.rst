.. ============================================================================
.. 12_release.rst : release 1.0, make signoff from a clean clone
.. ============================================================================

Run 12: release 1.0
===================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit ``ffc19b5``, with the locked limits beside it, so the lock check ran.
It rebuilt both levels from the RTL to GDS with their hand-off views
(``HANDOFF SDC PASS``), ran the whole sign-off of both levels at the
functional load, the power and IR checks of both at the shift load, and the
project's own checks. It took 8,397 s (2 h 20 min) and ended with these
lines::

    gemv_part            pass    2437 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          FAIL    4505 s  SIGNOFF FAIL gemv_engine (not signed off): 28 passed; failed: gatesim; not applicable: fro
    gemv_part_shift      pass    1073 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench,
    gemv_engine_shift    pass     839 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass     109 s  SCAN SHIFT PASS
    scan_checks          pass      49 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     739 s  CROSS SKEW PASS
    slvt_share           pass      16 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       0 s  FOUR STATE PASS
    check_floorplan      pass      12 s  make[1]: Leaving directory '/var/cache/broadaxe/release/main5'
    instance_count       pass       1 s  INSTANCES 155966 (cells and memories, flattened, without taps and fill)
    flat_timing          FAIL     854 s  FLAT TIMING FAIL

The partition is signed off: SIGNOFF PASS in one whole run, 28 checks passed,
and its figures recorded in ``runs/signoff.csv``. The top is not: one check
failed, on two of its 24 items. The shift loads passed power and ir (the
PARTIAL verdict is that of a run limited to those two checks), and so did
every own check but flat timing.

Top: gatesim
------------

::

    fail synth/test=scan,pattern=alternate,chains=scan_chains_bench.txt:
    fails from ones: BENCH FAIL 3290.000 ns scan: chain 0: -1 flops true
    fail final/test=scan,pattern=alternate,chains=scan_chains_bench.txt:
    fails from ones: BENCH FAIL 60000.000 ns scan: the chains never locked

Only the shift-load run failed, and only from all ones. On the synthesized
netlist every chain returned its input in the same shift, as the lockup
latches do when no test clock runs; on the routed one no chain returned it
at all. The bench's test clocks waited for ``scan_shift`` to fall and then
rise, a fix of run 11's failure from all ones, and in this run they did not
start. They now start on an event that the scan run triggers once it has
raised ``scan_shift`` (commit ``8115576``). With that bench, rebuilt by hand
from the check's own commands on this run's netlists, the scan and shift-load
runs of both levels passed from all ones and from a seed, and a gatesim run
of the partition (``signoff run signoff/gemv_part.toml --only gatesim``)
passed all 22 items. The top's whole run on the new bench is run 13.

Flat timing
-----------

The release's flat timing failed in every session on the SPEF path, as in
run 11: its commit predates the fix of the script (commit ``03ae2af``). The
fixed script, run by hand on this run's databases and sign-off parasitics,
gave:

======================  ==========  ==========
Mode, corner            Setup (ns)  Hold (ns)
======================  ==========  ==========
func, SS                +0.022      +0.030
func, FF                +0.221      +0.003
shift, SS               +0.921      +0.030
shift, FF               +1.018      +0.011
capture, SS             +0.921      +0.030
capture, FF             +1.018      +0.011
======================  ==========  ==========

The script ended ``FLAT TIMING PASS``, with 2,004 nets joined at the
partition pins. Hold in func at FF, +3 ps, is the closest figure: the
partition's own is +11.5 ps, so the flat paths across its edge keep little
margin.

IR drop and power
-----------------

The table gives, for each level and load, the sign-off command's power and
its worst static drop on each rail with the location, read from the
voltages of its ir check (``flow/ir_map.py``). The limits at the simulated
load are 2.0% at the top and 0.4% in the partition.

===========  ======  ===========  ========================  ========================
Level        Load    Power (mW)   VDD worst, location (um)  VSS worst, location (um)
===========  ======  ===========  ========================  ========================
gemv_part    func    24.23        0.133% at (110.7, 95.8)   0.152% at (145.1, 9.2)
gemv_part    shift   5.30         0.030% at (144.6, 12.2)   0.038% at (144.4, 9.2)
gemv_engine  func    123.72       1.131% at (136.6, 114.3)  1.120% at (314.1, 113.9)
gemv_engine  shift   7.46         0.146% at (152.1, 2.4)    0.140% at (145.6, 2.7)
===========  ======  ===========  ========================  ========================

The top's power counts each partition at its own run's power. The drop map
of the top at the functional load is ``runs/gemv_engine_ir_func.png`` (red
at 2.0%); the partitions' own areas are blank there, since the top's
analysis ends at their pins.

Each memory counts at least the specification's power. The power report
(``power/instances.tsv``) gives each macro's Liberty power, to which the
configuration adds ``power.macro_mw``:

===========================  ======  ===========  =========  ==========
Macros                       Load    Liberty (mW) Added (mW) Total (mW)
===========================  ======  ===========  =========  ==========
partition banks 0 to 3       func    2.603-2.663  0.92       3.523-3.583
top vector buffers, index    func    2.548-2.555  0.98       3.528-3.535
every macro                  shift   0.399        0.01       0.409
===========================  ======  ===========  =========  ==========

Other figures
-------------

=============================  ==============================
Figure                         Value
=============================  ==============================
partition setup, SS            +55.4 ps
partition hold, FF             +11.5 ps
top setup, func SS             +7.7 ps
top hold, FF (every mode)      +16.7 ps
top shift and capture setup    +921.4 ps (SS)
DRC                            passed at both levels, on the
                               windows drawn (38 of 187 in the
                               partition, 232 of 1160 at the top)
routing                        0 router markers at both levels
tile interval, dense           8.054 (goal 8.2)
instances, flattened           155,966 (39,910 hold buffers)
=============================  ==============================

The release bars (``signoff run --release``) were not run: the top did not
pass in this run.
