# ============================================================================
# gemv_engine.toml : sign-off configuration of the engine's top level
# ============================================================================

include = ["signoff/gemv_engine.limits.toml", "signoff/gemv_engine_bumps.toml", "signoff/gemv_engine_$load.toml"]
design  = "designs/gemv_engine.json"

# The tester's four phases keep fixed offsets of 2.5 ns
related_clocks = [["test_clk0", "test_clk1", "test_clk2", "test_clk3"]]

# Folder of the partition's abstract and timing views. An early run before
# they exist points it at a folder without them (-D part_views=build/syn/gemv_engine),
# and then takes the partition's ports from its RTL.
# The load of the power and IR checks is func or shift (-D load=shift). Each
# partition then counts with the power of its own run at the same load,
# which part_report names (set in the file of each load).
[vars]
part_views = "build/gemv_part"
load       = "func"
# The core clock's period in ps, the grade: 1000 (1 GHz), or 1111 for the
# 900 MHz grade of the locked limits, as in -D period=1111. The constraints
# read it as CORE_PERIOD_PS.
period     = "1000"

[files]
synth = "build/syn/gemv_engine/synth.v"
def   = "build/gemv_engine/final.def"
gds   = "build/gemv_engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# constraints/gemv_engine.sdc reads SIGNOFF_MODE, which sign-off sets per mode
[[mode]]
name = "func"
sdc  = ["constraints/gemv_engine.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_engine.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "capture"
sdc  = ["constraints/gemv_engine.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name   = "gemv_part"
lef    = "$part_views/gemv_part.lef"
gds    = "$part_views/final.gds"
lib    = { slow = "$part_views/gemv_part_slow.lib", typical = "$part_views/gemv_part_typical.lib", fast = "$part_views/gemv_part_fast.lib" }
report = "$part_report"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification binds the functional ports in func. The test modes and
# the scan ports take the budgets derived in constraints/gemv_engine.sdc.
[[timing.port]]
name       = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# A top scan segment may end on a fabric flop. Its lockup latch feeds only
# a partition's scan_in, so this entry comes before the data schemes below.
[[crossing]]
scheme = "other"
from   = ["u_host.*"]
to     = ["g_chain*.u_lockup_top.u_latch"]
modes  = ["func"]
reason = "scan data only: the latch feeds one partition scan input, which no register captures while scan_en is 0"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "raw resets, each released through a reset_sync in every domain that uses it"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode holds every synchronized reset inactive, so a raw reset reaches only the first stages of its synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_index_fifo.write_gray*", "*u_index_fifo.read_gray*"]
modes  = ["func"]
reason = "Gray-coded pointers of the index FIFO, one bit changing per step"

[[crossing]]
scheme = "qualified"
from   = ["*u_index_fifo.memory*"]
modes  = ["func"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# The handshake fields come before the request, whose name they share
[[crossing]]
scheme = "qualified"
from   = ["*u_ahb_slave.request_register*", "*u_ahb_slave.request_start*", "*u_ahb_slave.request_clear*", "*u_core_handshake.response*"]
modes  = ["func"]
reason = "handshake fields, held from the request until the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ahb_slave.request*", "*u_core_handshake.acknowledge*"]
modes  = ["func"]
reason = "four-phase request and acknowledge of the register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["*half_blocked*"]
modes  = ["func"]
reason = "index half in use, a level that the core side holds for at least 4 core cycles"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*u_latch"]
reason = "lockup latches between scan phases, one for each chain at each partition boundary"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "single and burst transfers are served alike, protection is not used, and htrans[1] alone marks a transfer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chain segments are stitched after global placement, between scan_in and the first lockup latch"

[[inserted]]
hold   = { "g_chain*.u_lockup_top.u_latch/D" = 0 }
stage  = "layout"
reason = "the top segment is stitched ahead of each first lockup latch, which then takes the segment's last flop instead of scan_in; the latch feeds only a partition scan input, unread while scan_en is 0"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The logic of release 1.3's fix, each undone or broken in the RTL: the
# bench's STATUS and fabric-reset cases must fail on each.
[[fault]]
patch = "tests/faults/request_no_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_swapped.patch"
fails = "bench"

# The logic of release 2.0's stream checks, each broken in the RTL: the
# tile_count and vector_length runs (and for some, every run's final CHECK
# read) must fail on each.
[[fault]]
patch = "tests/faults/tile_no_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tile_hold_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_at_equal.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_not_cleared.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# The 1 GHz grade of the specification: the core clock's period at most
# 1.0 ns, beside the locked limit of 1.111 ns.
[[goal]]
figure = "period_ns"
max    = 1.0
