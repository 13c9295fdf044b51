# ============================================================================
# gemv_part.toml : sign-off configuration of the hardened partition
# ============================================================================

include = ["signoff/gemv_part.limits.toml", "signoff/gemv_part_$load.toml"]
design  = "designs/gemv_part.json"

# The load of the power and IR checks: func (dense workload) or shift, as
# in -D load=shift. Each has its own file of [power] settings.
[vars]
load = "func"
# The core clock's period in ps, the grade: 1000 (1 GHz), or 1111 for the
# 900 MHz grade of the locked limits, as in -D period=1111. The constraints
# read it as CORE_PERIOD_PS.
period = "1000"

[files]
synth = "build/syn/gemv_part/synth.v"
def   = "build/gemv_part/final.def"
gds   = "build/gemv_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# constraints/gemv_part.sdc reads SIGNOFF_MODE, which sign-off sets per mode
[[mode]]
name = "func"
sdc  = ["constraints/gemv_part.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_part.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "capture"
sdc  = ["constraints/gemv_part.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Only the top holds the index memory, but the top's testbench, in which the
# partition is tested, simulates it.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived in constraints/gemv_part.sdc from the top registers at each port.
# In func they are shares of the core period, so that they follow the grade.
# The scan entries come first, since the first entry that names a port binds.
[[timing.port]]
name       = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 60]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; until then the RTL feeds scan_in straight to scan_out"

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# The 1 GHz grade of the specification: the core clock's period at most
# 1.0 ns, beside the locked limit of 1.111 ns.
[[goal]]
figure = "period_ns"
max    = 1.0
