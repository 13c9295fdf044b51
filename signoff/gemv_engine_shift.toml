# ============================================================================
# gemv_engine_shift.toml : top power at the scan shift load
# ============================================================================

name = "gemv_engine-shift"

[vars]
part_report = "build/signoff/gemv_part-shift/report.json"

# An alternating pattern toggles every scan flop each test clock, counted
# once every chain is full. Test mode holds every macro's enable low. The
# bench holds each chain to the definitions of the top's gate-level runs,
# which flow/bench_chains.py writes from the chain files of both levels.
[power]
mode     = "shift"
workload = "test=scan,pattern=alternate,chains=scan_chains_bench.txt,period_ns=1.0"
from_ns  = "shift_load_start_ns"
to_ns    = "shift_load_end_ns"

# Each idle memory must count 0.4 mW. Its Liberty power in this load is
# about 0.399 mW (leakage and the clock pin, as the partition's banks in
# run 07), so 0.01 mW is added.
[power.macro_mw]
fakeram_256x128 = 0.01
fakeram7_256x32 = 0.01
