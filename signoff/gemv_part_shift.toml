# ============================================================================
# gemv_part_shift.toml : partition power at the scan shift load
# ============================================================================

name = "gemv_part-shift"

# An alternating pattern toggles every scan flop each test clock, counted
# once every chain is full. Test mode holds every bank's enable low.
[power]
mode     = "shift"
workload = "+test=scan +pattern=alternate"
from_ns  = "shift_load_start_ns"
to_ns    = "shift_load_end_ns"

[power.macro_mw]
fakeram_256x128 = 0.4
