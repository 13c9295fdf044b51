# ============================================================================
# place_global.tcl : first global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_scan.odb
source [file join [file dirname [info script]] place_settings.tcl]

# Placement
global_placement -timing_driven -density $config(place_density)
estimate_parasitics -placement
report_wns
report_tns

source [file join [file dirname [info script]] scan_stitch.tcl]

# Constraint gaps
# Once the chains are stitched, every register must be clocked and every
# endpoint timed. check_setup also lists an endpoint that only a path
# delay bounds (a raw reset into its synchronizer), so a listed endpoint
# counts as timed when a constrained path to it is found.
check_setup -verbose -no_clock > $results/3_gplace.clocks.rpt
check_setup -verbose -unconstrained_endpoints > $results/3_gplace.endpoints.rpt
set gaps {}
set report [open $results/3_gplace.clocks.rpt r]
foreach line [split [read $report] "\n"] {
  if {[string match "  *" $line]} {
    lappend gaps "unclocked [string trim $line]"
  }
}
close $report
set report [open $results/3_gplace.endpoints.rpt r]
foreach line [split [read $report] "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend gaps "untimed $name"
  }
}
close $report
foreach gap $gaps {
  puts "constraint gap: $gap"
}
if {[llength $gaps] > 0} {
  error "[llength $gaps] constraint gaps"
}

write_db $results/3_gplace.odb
write_def $results/3_gplace.def

# netlist with the scan chains, for the equivalence proof
write_verilog $results/3_gplace.v
