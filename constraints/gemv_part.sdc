# ============================================================================
# gemv_part.sdc : partition constraints for modes func, shift and capture
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "gemv_part.sdc: mode '$mode' is none of func, shift, capture"
}
set here [file dirname [info script]]

# The core clock's period in ps: the engine's grade. 1000 is the 1 GHz grade
# of the specification; 1111 the 900 MHz one. The flow and sign-off pass it
# as CORE_PERIOD_PS, and the functional port budgets below follow it.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
if {![string is integer -strict $core_period] || $core_period < 500 || $core_period > 2000} {
    error "gemv_part.sdc: CORE_PERIOD_PS '$core_period' is no period in ps between 500 and 2000"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The top muxes its test clock of this partition's phase onto clk in test mode
if {$mode eq "func"} {
    create_clock -name core_clk -period $core_period [get_ports clk]
    set clock core_clk
} else {
    create_clock -name test_clk -period 10000 [get_ports clk]
    set clock test_clk
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are static within a mode. The block's timing views
# (BLOCK_VIEWS) leave both free, so that one model holds the scan paths and
# the functional ones, and serves the top in every mode.
if {!([info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS))} {
    set_case_analysis [expr {$mode ne "func"}]  [get_ports test_mode]
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Margins, drivers and loads
# ----------------------------------------------------------------------------

source [file join $here common.sdc]

# The memory macros have a typical view only: their arcs and checks are
# scaled to the corner being timed (macros.sdc gives the factors and why)
set macro_cells {fakeram_256x128}
source [file join $here macros.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port runs between a top register and a partition register, with no
# top logic in between. In func an input comes from the top output register
# at the partition edge, which needs its clock-to-output and a short wire:
# 40% of the period (400 ps at 1 GHz, 444 ps at 900 MHz), leaving 565 ps
# (632 ps) after uncertainty for the input stage. An output goes to a top
# register that may lie across the die (credits to the weight ports, rows to
# the result merge): 60% (600 ps, 667 ps), leaving 365 ps (409 ps) to launch
# it from a partition register.
#
# In shift and capture the four partitions run 2.5 ns apart. The tightest
# transfers with the top then get 2.5 ns (top phase 0 into partition 1,
# partition 3 into top phase 0), so every port takes 7.5 ns of phase offset
# and 0.5 ns for the top register and wire: 8000 ps, leaving 2 ns inside.
#
# In shift, scan_in comes from a lockup latch that opens on the falling edge
# of the phase before (2.5 ns after this partition's edge; 5 ns for partition
# 0, whose latch runs on the top's phase). With the latch and a wire that is
# 6000 ps. scan_out goes to a lockup latch that closes on this partition's
# next edge: 3000 ps covers its wire and setup, and leaves the feedthrough of
# unstitched chains 1 ns. In func the scan ports carry nothing that is
# captured, and take 40% of the period each way, which leaves that
# feedthrough 165 ps at 1 GHz (188 ps at 900 MHz).
set in_func      [expr {round(0.4 * $core_period)}]
set out_func     [expr {round(0.6 * $core_period)}]
set input_max    [dict get [dict create func $in_func  shift 8000 capture 8000] $mode]
set output_max   [dict get [dict create func $out_func shift 8000 capture 8000] $mode]
set scan_in_max  [dict get [dict create func $in_func  shift 6000 capture 6000] $mode]
set scan_out_max [dict get [dict create func $in_func  shift 3000 capture 3000] $mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Reset
set_input_delay  {*}$outside -max $input_max    [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# Weight lane
set_input_delay  {*}$outside -max $input_max    [get_ports {wt_valid wt_data*}]
set_input_delay  {*}$outside -min 0             [get_ports {wt_valid wt_data*}]
set_output_delay {*}$outside -max $output_max   [get_ports wt_credit]
set_output_delay {*}$outside -min 0             [get_ports wt_credit]

# Descriptors
set_input_delay  {*}$outside -max $input_max    [get_ports {desc_valid desc_mask* desc_x* desc_last}]
set_input_delay  {*}$outside -min 0             [get_ports {desc_valid desc_mask* desc_x* desc_last}]
set_output_delay {*}$outside -max $output_max   [get_ports desc_credit]
set_output_delay {*}$outside -min 0             [get_ports desc_credit]

# Result rows
set_input_delay  {*}$outside -max $input_max    [get_ports res_credit]
set_input_delay  {*}$outside -min 0             [get_ports res_credit]
set_output_delay {*}$outside -max $output_max   [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0             [get_ports {res_valid res_data*}]

# Memory test
set_input_delay  {*}$outside -max $input_max    [get_ports bist_start]
set_input_delay  {*}$outside -min 0             [get_ports bist_start]
set_output_delay {*}$outside -max $output_max   [get_ports {bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -min 0             [get_ports {bist_busy bist_done bist_fail*}]

# Scan
set_input_delay  {*}$outside -max $scan_in_max  [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0             [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_out_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]
