.. ============================================================================
.. 14_release_1_0_1.rst : release 1.0.1, the signed-off state of release 1.0
.. ============================================================================

Run 14: release 1.0.1
=====================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
``0dcfc69``, with the locked limits beside it and the Makefile's default
thread count (4). The layout inputs are those of release 1.0 (commit
``ffc19b5``); the commits between them changed the bench's test clocks, the
flat timing script's SPEF paths, the documents and, in ``0dcfc69``, the last
line of the floorplan check. The layout reproduced run 12: 155,966
flattened instances. It took 10,347 s (2 h 52 min, beside the trial builds
of run 15) and ended with these lines::

    gemv_part            pass    2592 s  SIGNOFF PASS gemv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
    gemv_engine          pass    5362 s  SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, rec
    gemv_part_shift      pass    1265 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock, design, bench,
    gemv_engine_shift    pass    1133 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lock, design, bench
    scan_shift           pass     122 s  SCAN SHIFT PASS
    scan_checks          pass      58 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass    1065 s  CROSS SKEW PASS
    slvt_share           pass      22 s  SLVT SHARE PASS
    latency              pass       1 s  LATENCY PASS
    four_state           pass       1 s  FOUR STATE PASS
    check_floorplan      pass      19 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       2 s  INSTANCES 155966 (cells and memories, flattened, without taps and fill)
    flat_timing          pass    1608 s  FLAT TIMING PASS

Both levels passed their whole runs at the functional load, the shift
loads passed power and IR (PARTIAL is the verdict of a run limited to those
two checks), and every own check passed, flat timing among them: release
1.0's state is signed off in one run from a clean clone. Flat timing read
func SS setup +22 ps and hold +30 ps, func FF +221 and +3 ps, shift SS
+921 and +30 ps, shift FF +1,018 and +11 ps, capture as shift.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` then ran on each level of this
build, each into a folder of its own:

::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 4,159 s and the top's 6,986 s, beside the other runs
of this session; both reports carry ``"release": true``. Release 1.0's
layout therefore passes the release bars at both levels. The record check
was among the passed checks in both: the figures equal those of
``runs/signoff.csv``, which the run's ``--record`` had rewritten without a
change.

Figures
-------

The figures equal run 12's: partition setup +55.4 ps and hold +11.5 ps,
top setup +7.7 ps and hold +16.7 ps, power 24.23 mW (partition) and
123.72 mW (top) at the functional load. Run 16 gives them beside release
1.1's.
