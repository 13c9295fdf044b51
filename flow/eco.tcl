# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $results/7_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]
define_test_scenes
unset_dont_use [get_lib_cells */$config(hold_cells)]

set extract_args [list -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults]
extract_parasitics {*}$extract_args -for_timing
source [file join [file dirname [info script]] edge_margins.tcl]
edge_port_margin
read_modes
edge_derates
report_stage 7_eco_before

# Repair on extracted wires
# Setup and hold of every mode at both corners are repaired together, each
# round routed and extracted again, and a round that loses is undone. The
# fillers leave first, so that new cells find room.
remove_fillers
set layers [split $config(signal_layers) -]
set route_args [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]]

# Clock balance of the levels on extracted wires
if {[info exists config(level_muxes)]} {
  source [file join [file dirname [info script]] balance_levels.tcl]
  open_levels $results/7_eco_balance_levels.rpt
  global_route -start_incremental
  retune_levels $extract_args $route_args
}
repair_routed_timing \
  -setup_margin $config(setup_margin) \
  -hold_margin $config(eco_hold_margin) \
  -extract_args $extract_args \
  -hold_args [list {*}[hold_repair_options] -max_buffer_percent $config(hold_buffers_pct)] \
  -route_args $route_args \
  -skip_antennas

# Ends that the repair left short of hold get delay cells, routed with
# the fillers' last detailed route below
extract_parasitics {*}$extract_args -for_timing
global_route -start_incremental
source [file join [file dirname [info script]] mend_hold.tcl]
mend_hold $config(mend_cell) $config(mend_rounds) {}
global_route -end_incremental

filler_placement $config(fill_cells)
global_connect
check_placement -verbose

# The decaps among the fillers carry metal, so a last detailed route clears
# any marker between them and the wires of the ECO.
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $results/7_eco.drc.rpt \
  -verbose 1
set markers 0
set drc [open $results/7_eco.drc.rpt r]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router markers left: $markers"

extract_parasitics {*}$extract_args -for_timing
report_stage 7_eco

write_db $results/7_eco.odb
write_def $results/7_eco.def
