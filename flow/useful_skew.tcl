# ============================================================================
# useful_skew.tcl : later clock where the next stage has slack
# ============================================================================
# config(useful_skew) lists groups of {name pattern target most}: the clock
# pins of the registers whose names match pattern get a chain of delay
# cells on each clock net that feeds them, grown one cell at a time until
# their mean late arrival at SS has moved by target ps, with at most most
# cells. Sourced after the tree, ahead of timing repair, with the
# measures and delay cells of flow/balance_levels.tcl loaded. The report
# goes to RESULTS_DIR/STAGE_useful_skew.rpt.

proc skew_pins {pattern} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $pattern $name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc skew_group {name pattern target most report} {
  global config
  set block [ord::get_db_block]
  set pins [skew_pins $pattern]
  if {[llength $pins] == 0} {
    error "useful_skew: no register clock pin matches $pattern"
  }
  # Load pins by the clock net that feeds them
  set nets [dict create]
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
    dict lappend nets [[$iterm getNet] getName] $pin
  }
  set before [mean_arrival slow $pins]
  set cells {}
  set index 0
  while {$index < $most} {
    if {[mean_arrival slow $pins] - $before >= $target} {
      break
    }
    foreach net [dict keys $nets] {
      lappend cells [add_delay [dict get $nets $net] [lindex $config(useful_skew_cells) 0] ${name}_skew_${index}_[llength $cells]]
    }
    estimate_parasitics -placement
    incr index
  }
  set after_slow [mean_arrival slow $pins]
  set line [format "%-24s %4d registers on %2d clock nets, %d cells each, SS late mean %+.1f ps" \
    $name [llength $pins] [dict size $nets] $index [expr {$after_slow - $before}]]
  puts $line
  puts $report $line
}

proc useful_skew {stage} {
  global config results
  if {![info exists config(useful_skew)] || [llength $config(useful_skew)] == 0} {
    return
  }
  set report [open $results/${stage}_useful_skew.rpt w]
  foreach {name pattern target most} $config(useful_skew) {
    skew_group $name $pattern $target $most $report
  }
  close $report
}
