# ============================================================================
# route.tcl : fill cells and detailed route
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]

# Fill
# Fillers and decaps go in before the detailed route, so that the router
# keeps its wires clear of their metal.
filler_placement $config(fill_cells)
global_connect
check_placement -verbose

# Detailed route
set layers [split $config(signal_layers) -]
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $results/7_route.drc.rpt \
  -verbose 1

set markers 0
set report [open $results/7_route.drc.rpt r]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "router markers left: $markers"

# Antennas
# ASAP7's technology LEF carries no antenna rules, so this check finds
# nothing by construction. It stays for the record.
check_antennas -report_file $results/7_route.antenna.rpt

write_db $results/7_route.odb
write_def $results/7_route.def
