# ============================================================================
# groute.tcl : global route and incremental timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $results/5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]
define_test_scenes
estimate_parasitics -placement
source [file join [file dirname [info script]] edge_margins.tcl]
edge_port_margin
read_modes
edge_derates

# Delay cells
# The placement stages bar every cell of fractional drive. Its delay
# buffers are freed for hold repair, which would otherwise string several
# plain buffers on each late-clocked input.
unset_dont_use [get_lib_cells */$config(hold_cells)]

# Global route
set_global_routing_layer_adjustment $config(signal_layers) $config(route_adjustment)
global_route -verbose -congestion_report_file $results/6_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute_first

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin $config(slew_margin)
repair_timing -setup_margin $config(setup_margin) -hold_margin $config(hold_margin) -skip_buffer_removal \
  {*}[hold_repair_options] -max_buffer_percent $config(hold_buffers_pct)
source [file join [file dirname [info script]] control_nets.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
mend_hold $config(mend_cell) $config(mend_rounds) {estimate_parasitics -global_routing}
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_groute

write_db $results/6_groute.odb
write_def $results/6_groute.def
