.. ============================================================================
.. 13_top_signoff.rst : the top's whole sign-off on the fixed bench
.. ============================================================================

Run 13: the top's whole sign-off on the fixed bench
===================================================

``signoff run signoff/gemv_engine.toml`` ran whole, with the locked limits
beside it, from commit ``fa989b6`` (the bench of ``8115576``), on the
databases, netlists, views and partition report of run 12. The layout
inputs did not change between the release commit and this one, so the
flow would have rebuilt the same layout. Beside it, a whole run of the
partition on the same commit and databases checked the partition again
with the new bench, and the fixed flat timing script ran on run 12's
parasitics.

The run had not ended at this commit.
