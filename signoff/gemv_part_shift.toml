# ============================================================================
# gemv_part_shift.toml : partition power at the scan shift load
# ============================================================================

name = "gemv_part-shift"

# An alternating pattern toggles every scan flop each test clock, counted
# once every chain is full. Test mode holds every bank's enable low. The
# bench holds each chain to the definitions of the partition's bench runs,
# which flow/bench_chains.py writes from the partition's chain file.
[power]
mode     = "shift"
workload = "+test=scan +pattern=alternate +chains=build/gemv_part/scan_chains_bench.txt +period_ns=1.0"
from_ns  = "shift_load_start_ns"
to_ns    = "shift_load_end_ns"

# Each idle bank must count 0.4 mW. Its Liberty power in this load is
# 0.399 mW (leakage and the clock pin, run 07), so 0.01 mW is added.
[power.macro_mw]
fakeram_256x128 = 0.01
