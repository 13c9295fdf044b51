.. ============================================================================
.. 13_top_signoff.rst : whole sign-off of both levels on the fixed bench
.. ============================================================================

Run 13: whole sign-off of both levels on the fixed bench
========================================================

``signoff run signoff/gemv_engine.toml`` and ``signoff run
signoff/gemv_part.toml`` ran whole, with the locked limits beside them,
from commit ``fa989b6`` (the bench of ``8115576``), on the
databases, netlists, views and partition report of run 12. The layout
inputs did not change between the release commit and this one, so the
flow would have rebuilt the same layout. The fixed flat timing script ran
on run 12's parasitics beside them (its results are in run 12's record).

The top's run ended in SIGNOFF PASS::

    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

It passed lock, size, placement, structure, design, grid, lvs, equiv,
crossings, rtl, coverage, parasitics, electrical, slack, corners, macros,
routing, bench, power, gatesim (24 of 24 items, the shift-load scan runs
from all ones among them), ir, exceptions, clocks, constrained, sdc,
mutants, drc, levels, goals and record. Its figures equal run 12's: setup
+7.7 ps at SS in func, hold +16.7 ps at FF, IR 1.131% at the functional
load, power 123.7 mW; record found them within 2% of ``runs/signoff.csv``.
drc ran on 232 of the die's 1160 windows, as in run 12.

This is the top's whole sign-off on one commit, with the lock beside it. It
is not the release run: release 1.0 (run 12) rebuilt everything from a
clean clone of ``ffc19b5``, and this run reused that build.

The partition's whole run on the same commit and databases ended in
SIGNOFF PASS too::

    SIGNOFF PASS gemv_part: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with record among its passed checks (its figures within 2% of run 12's).
Both levels are therefore signed off in one whole run each on commit
``fa989b6``, with the locked limits beside them.
