# ============================================================================
# gemv_engine_func.toml : top power at the peak functional load
# ============================================================================

[vars]
part_report = "build/signoff/gemv_part/report.json"

# Dense strip, both weight ports busy, counted from the first weight beat to
# the last result. Neither vector buffer nor the index is enabled every
# cycle: in that window the buffer being read is enabled in 12% of the core
# cycles and the index in 3%. Both take bursts of one access a cycle while
# the next vector or strip index is loaded, so all three count as accessed,
# which bounds their share.
[power]
mode     = "func"
workload = "test=workload,period_ns=1.0"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Each memory must count 3.89 mW at 1 GHz (3.5 mW at 900 MHz, at the same
# energy per access), and the command adds macro_mw to its own Liberty
# power, which was 2.548 to 2.555 mW for the vector buffers and 2.548 mW for
# the index in this workload at 900 MHz (run 07), 2.831 mW scaled to 1 GHz
# and 2.819 to 2.827 mW as run 23 measured, so 1.08 mW brings each to
# 3.899 mW or a little more.
[power.macro_mw]
fakeram_256x128 = 1.08
fakeram7_256x32 = 1.08
