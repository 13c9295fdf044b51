# ============================================================================
# gemv_engine.sdc : top constraints for modes func, shift and capture
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "gemv_engine.sdc: mode '$mode' is none of func, shift, capture"
}
set here [file dirname [info script]]

# The core clock's period in ps: the engine's grade. 1000 is the 1 GHz grade
# of the specification; 1111 the 900 MHz one. The flow and sign-off pass it
# as CORE_PERIOD_PS. The port budgets of func stay in ps at either grade;
# the scan ports' func budget, the reset bound and the crossings' bound
# follow the period.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
if {![string is integer -strict $core_period] || $core_period < 500 || $core_period > 2000} {
    error "gemv_engine.sdc: CORE_PERIOD_PS '$core_period' is no period in ps between 500 and 2000"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each mode creates the clocks that run in it and holds the others low. The
# clock muxes are built free of hazards, with a term that passes either clock
# whatever test_mode holds, so only the idle clocks' case analysis keeps them
# from the other mode's registers.
if {$mode eq "func"} {
    create_clock -name core_clk   -period $core_period [get_ports core_clk]
    create_clock -name fabric_clk -period 1600 [get_ports fabric_clk]

    # The tester holds the test clocks low in func
    set_case_analysis 0 [get_ports {test_clk0 test_clk1 test_clk2 test_clk3}]
} else {
    foreach phase {0 1 2 3} {
        set rise [expr {2500 * $phase}]
        create_clock -name test_clk$phase -period 10000 \
            -waveform [list $rise [expr {$rise + 5000}]] [get_ports test_clk$phase]
    }

    # The tester holds the functional clocks low in shift and capture
    set_case_analysis 0 [get_ports {core_clk fabric_clk}]
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# test_mode selects the clock muxes and scan_en the scan path, both static within a mode
set_case_analysis [expr {$mode ne "func"}]  [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins, drivers and loads
# ----------------------------------------------------------------------------

source [file join $here common.sdc]

# The memory macros have a typical view only: their arcs and checks are
# scaled to the corner being timed (macros.sdc gives the factors and why)
set macro_cells {fakeram_256x128 fakeram7_256x32}
source [file join $here macros.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# In shift and capture the tester drives the functional ports on test_clk0,
# which then clocks all top logic. These ports and scan_in take 40% of the
# test period each way (4000 ps), far above any path at 100 MHz. scan_out
# counts from test_clk3, because partition 3 launches it: 2000 ps leaves that
# path 8 ns, the partition's own 7 ns and the top's wire. In func the scan
# ports carry nothing that is captured, and take 40% of the period (400 ps at
# 1 GHz, 444 ps at 900 MHz).
if {$mode eq "func"} {
    set core        [at_mean_arrival core_clk]
    set fabric      [at_mean_arrival fabric_clk]
    set scan_launch $core
    set scan_func   [expr {round(0.4 * $core_period)}]
    set budget      [dict create weight 600 vector 450 result 450 ahb 700 scan_in $scan_func scan_out $scan_func]
} else {
    set core        [at_mean_arrival test_clk0]
    set fabric      $core
    set scan_launch [at_mean_arrival test_clk3]
    set budget      [dict create weight 4000 vector 4000 result 4000 ahb 4000 scan_in 4000 scan_out 2000]
}

# Input hold margin of the layout flow. While it repairs, the flow sets
# ::port_hold_margin (ps by mode), so that the input ports keep the hold
# that flat timing of the assembled engine needs beyond the top alone
# (flow/edge_margins.tcl). Sign-off, the views and the reports read these
# constraints without it, with every input's -min at 0.
set input_min 0
if {[info exists ::port_hold_margin] && [dict exists $::port_hold_margin $mode]} {
    set input_min [expr {-[dict get $::port_hold_margin $mode]}]
}

# Weight streams
set weight_in  [get_ports {w0_tdata* w0_tkeep* w0_tvalid w0_tlast w1_tdata* w1_tkeep* w1_tvalid w1_tlast}]
set weight_out [get_ports {w0_tready w1_tready}]
set_input_delay  {*}$core -max [dict get $budget weight] $weight_in
set_input_delay  {*}$core -min $input_min                $weight_in
set_output_delay {*}$core -max [dict get $budget weight] $weight_out
set_output_delay {*}$core -min 0                         $weight_out

# Vector stream
set vector_in  [get_ports {vec_tdata* vec_tvalid vec_tlast}]
set_input_delay  {*}$core -max [dict get $budget vector] $vector_in
set_input_delay  {*}$core -min $input_min                $vector_in
set_output_delay {*}$core -max [dict get $budget vector] [get_ports vec_tready]
set_output_delay {*}$core -min 0                         [get_ports vec_tready]

# Result stream
set result_out [get_ports {res_tdata* res_tvalid res_tlast}]
set_input_delay  {*}$core -max [dict get $budget result] [get_ports res_tready]
set_input_delay  {*}$core -min $input_min                [get_ports res_tready]
set_output_delay {*}$core -max [dict get $budget result] $result_out
set_output_delay {*}$core -min 0                         $result_out

# AHB-Lite slave
set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max [dict get $budget ahb] $ahb_in
set_input_delay  {*}$fabric -min $input_min             $ahb_in
set_output_delay {*}$fabric -max [dict get $budget ahb] $ahb_out
set_output_delay {*}$fabric -min 0                      $ahb_out

# Scan
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$core        -max [dict get $budget scan_in]  $scan_in
set_input_delay  {*}$core        -min $input_min                  $scan_in
set_output_delay {*}$scan_launch -max [dict get $budget scan_out] [get_ports scan_out*]
set_output_delay {*}$scan_launch -min 0                           [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n and fabric_rst_n are asynchronous and enter only reset
# synchronizers, in both domains. Their wires are bounded to one core period,
# so that an assertion reaches every synchronizer within one cycle.
set_max_delay  -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] $core_period
set_false_path -hold                 -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Fabric and core crossings
# ----------------------------------------------------------------------------

# fabric_clk and core_clk are asynchronous. Every path between them ends on a
# synchronizer first stage (Gray pointers, request, acknowledge) or on data
# that a synchronized pointer or acknowledge qualifies, so only its delay is
# bounded. One core period keeps the bits of a Gray pointer within one step of
# each other at either receiving clock.
if {$mode eq "func"} {
    set_max_delay  -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]   $core_period
    set_max_delay  -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk] $core_period
    set_false_path -hold                 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set_false_path -hold                 -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
}

# ----------------------------------------------------------------------------
# Scan paths in func
# ----------------------------------------------------------------------------

# In func scan_en is held at 0 by the case analysis above, so every scan flop
# in the partitions takes its D input and no value that reaches a partition's
# scan_in is ever captured. The lockup latch ahead of each scan_in opens on
# the falling edge, which would otherwise time this unused hop in half a
# core period across the die. Shift and capture time these paths in full.
#
# The kit's scan flop also carries checks at SI that no condition on SE
# turns off, so the timer would still time each top scan_in port into the
# first flop of its segment, with the port's func budget, although that flop
# takes its D input too. Where that flop is on core_clk, the port's own
# clock, the path is cut as well. Where it is on fabric_clk, the path is a
# crossing from core_clk and needs a bound of its own: the one of the
# crossings below counts a core period, which the hold buffers that shift
# needs on these paths exceed. The value at SI is captured only in shift,
# whose test period of 10,000 ps is the bound here; shift times the same
# paths in full. The bench asserts that scan_en stays 0 in every
# functional run.
#
# The lockup latches feed only partition scan_in pins, so in func the value
# that a partition's scan_out or the top's last scan flop passes into a
# latch is never captured either. Timed, that unused hop took half a core
# period from the partition's scan_out to the latch and borrowed time at
# 1 GHz. The same assertion on scan_en covers it. Only the paths from
# core_clk are cut: where a top segment ends on a fabric_clk flop, its path
# into the latch stays a crossing under the bound below.
if {$mode eq "func"} {
    set_false_path -to   [get_pins {u_part*/scan_in*}]
    set_false_path -from [get_clocks core_clk] \
                   -to   [get_pins {g_chain*.u_lockup_top/u_latch/D g_chain*.g_hop*.u_lockup/u_latch/D}]
    set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]
    set_max_delay  -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks fabric_clk] 10000
}
