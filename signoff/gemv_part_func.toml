# ============================================================================
# gemv_part_func.toml : partition power at the peak functional load
# ============================================================================

# Dense strip, both weight ports busy, counted from the first weight beat to
# the last result. In that window every bank is enabled in 99% of the core
# cycles (one pair written, the other read), so each counts as accessed.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

[power.macro_mw]
fakeram_256x128 = 3.5
