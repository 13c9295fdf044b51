# ============================================================================
# gemv_part_func.toml : partition power at the peak functional load
# ============================================================================

# Dense strip, both weight ports busy, counted from the first weight beat to
# the last result. In that window every bank is enabled in 99% of the core
# cycles (one pair written, the other read), so each counts as accessed.
[power]
mode     = "func"
workload = "test=workload,period_ns=1.0"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Each bank must count 3.89 mW at 1 GHz (3.5 mW at 900 MHz, at the same
# energy per access), and the command adds macro_mw to the bank's own
# Liberty power. That power was 2.603 to 2.662 mW a bank in this workload at
# 900 MHz (run 07), 2.892 mW scaled to 1 GHz and 2.880 to 2.941 mW as run 23
# measured, so 1.02 mW brings every bank to 3.90 mW or a little more.
[power.macro_mw]
fakeram_256x128 = 1.02
