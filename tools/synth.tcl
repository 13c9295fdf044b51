# ============================================================================
# synth.tcl : gatesyn synthesis of one level to an ASAP7 netlist
# ============================================================================
# Run from the project root:  gatesyn tools/synth.tcl gemv_part|gemv_engine

set level [lindex $argv 0]
if {$level ni {gemv_part gemv_engine}} {
    error "synth.tcl: the level is gemv_part or gemv_engine, not '$level'"
}
set out build/syn/$level
file mkdir $out
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, three Vt flavours. The first file sets the units (ps, fF), and
# the macros, whose views are in ns and pF, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macros [dict get {gemv_part {fakeram_256x128} gemv_engine {fakeram_256x128 fakeram7_256x32}} $level]
foreach macro $macros {
    lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty $libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [lmap flavour {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
read_lef [lmap macro $macros { string cat $platform/lef/$macro.lef }]
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop maps to DFFHQN, whose scan twin SDFH replaces it after the
# floorplan: DFFHQx4, the falling-edge, set and reset flops and the scan
# flops themselves stay out. Clock gates and latches come only from the RTL's
# wrappers, and the xp and x1p sizes stay out as in the platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF*
    ICG* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources [list rtl/common/gemv_pkg.sv]
foreach folder [dict get {gemv_part {common part} gemv_engine {common part top}} $level] {
    foreach file [lsort [glob rtl/$folder/*.sv]] {
        if {$file ni $sources} {
            lappend sources $file
        }
    }
}
read_rtl -top $level {*}$sources

# The hardened partition is a black box at the top
if {$level eq "gemv_engine"} {
    read_rtl -blackbox gemv_part
}

# Registers pair by name with the RTL, hold its polarity, and none is merged
# away, so that the netlist checks against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_memory_limit 32768
if {$level eq "gemv_part"} {
    set_reset_inputs rst_n
}

# Wrappers keep their ports, so that clock gates, muxes, lockup latches and
# synchronizer stages can be found by name in layout and sign-off.
set_keep_hierarchy -in_place [dict get {
    gemv_part   {clock_gate}
    gemv_engine {clock_gate clock_mux reset_sync sync_2ff scan_lockup}
} $level]

# Paths between registers are built 5% shorter than the SDC asks, as room
# for what placement and repair lose. The estimate's clock tree is left out
# (latency 0): the SDC's port budgets count from the registers' mean clock
# arrival, and a tree would move them by its depth.
set_layout_estimate -figures {derate 0.05 latency 0}

set ::env(SIGNOFF_MODE) func
# The constraints scale the memory macros to the corner timed: the slow one
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results                      > $out/results.rpt
report_cell_usage -flat             > $out/cells.rpt
report_checks -path_count 20        > $out/timing.rpt
report_estimate -path_count 4       > $out/estimate.rpt

# Vt share, counted over standard cells (macros and the black box aside)
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set report [open $out/vt.rpt w]
puts $report [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts $report [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]

# Slack by the layout estimate that the build aimed at. report_checks above
# times the netlist before the flow buffers its wide nets.
set estimate [open $out/estimate.rpt]
set slack {}
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> value]} {
        lappend slack $value
    }
}
close $estimate
set slack [tcl::mathfunc::min {*}$slack]
puts [format "synth.tcl: %s, %d cells, SLVT %.1f%% (at most 35%%), estimated slack %.1f ps, unbuffered slack %.1f ps" \
    $level $total $share $slack [worst_slack -max]]

# The specification allows SLVT on at most 35% of the cells
if {$share > 35.0} {
    error [format "synth.tcl: SLVT share %.1f%% is over 35%%" $share]
}
