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
# counts as timed when a constrained path to it is found. In func the top
# cuts its scan_in ports, so the SI pin of each segment's first flop has no
# timed path there. Such a pin counts as cut, not as a gap, when its net,
# through buffers only, comes from a scan_in port.
# The port that drives a flop's SI pin, through buffers only
proc scan_source {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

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
    set source ""
    if {[string match */SI $name]} {
      set source [scan_source [string range $name 0 end-3]]
    }
    if {[string match {scan_in\[*} $source]} {
      puts "cut in func: $name, reached only from $source"
    } else {
      lappend gaps "untimed $name"
    }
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
