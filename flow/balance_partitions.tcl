# ============================================================================
# balance_partitions.tcl : partition clocks in test mode as in func
# ============================================================================
# In func core_clk reaches each partition through the tree's trunk and the
# partition's clock mux, and the tree builder delays that branch ahead of
# the mux until the partitions' registers meet the top's. In shift and
# capture each partition's test clock enters the same mux from its port,
# with none of that delay, so the partitions' registers were clocked well
# before the top's (run 15, second trial: 95.5 ps at SS and 64.4 ps at FF
# in shift, against 23.3 and 2.5 ps the other way in func). Here each
# partition mux's test-clock inputs get tree buffers until, in shift at SS,
# the mux output trails the core mux output as much as it does in func.
# Both clocks then share everything behind the muxes, so the partitions
# meet the top's registers in test mode as they do in func.

# Late arrival at an instance's output pin in one scene, from the clock's
# own edge
proc mux_arrival {mode scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "balance_partitions: no rising arrival at $pin in scene $scene"
  }
  set_mode $mode
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set_mode func
  return [expr {$late - $edge}]
}

# Output pin of a mux instance group, and its input pins reached from a
# test clock port through buffers
proc mux_pins {prefix} {
  set block [ord::get_db_block]
  set output ""
  set test_pins {}
  foreach inst [$block getInsts] {
    if {![string match $prefix/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        # The mux's output leaves the group. A repair buffer that takes the
        # group's name (a rebuffered select or data net) is no mux output.
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach load [$net getITerms] {
          if {![string match $prefix/* [[$load getInst] getName]] && [$load isInputSignal]} {
            set output "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
        continue
      }
      # Back through buffers to a port
      set source $net
      for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$source getBTerms]] > 0} {
          break
        }
        set driver ""
        foreach pin [$source getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|balance)} [[$driver getMaster] getName]]} {
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set source [$input getNet]
      }
      foreach bterm [$source getBTerms] {
        if {[string match test_clk* [$bterm getName]]} {
          lappend test_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$output eq "" || [llength $test_pins] == 0} {
    error "balance_partitions: no output or no test clock input found in $prefix"
  }
  return [list $output $test_pins]
}

set reference [lindex [mux_pins $config(balance_reference_mux)] 0]
set report [open $results/5_cts_balance_partitions.rpt w]
foreach mux $config(balance_partition_muxes) {
  lassign [mux_pins $mux] output test_pins
  set func_gap [expr {[mux_arrival func slow $output] - [mux_arrival func slow $reference]}]
  set added 0
  set step 0.0
  while {1} {
    set test_gap [expr {[mux_arrival $config(balance_mode) $config(balance_mode)_slow $output] - [mux_arrival $config(balance_mode) $config(balance_mode)_slow $reference]}]
    set short [expr {$func_gap - $test_gap}]
    if {$added == 0} {
      set before $test_gap
    }
    if {$short <= $config(balance_tolerance) || ($step > 0 && $short < $step / 2) || $added >= $config(balance_most)} {
      break
    }
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $test_pins 0]]]]
    insert_buffer -load_pins $test_pins -buffer_cell $config(balance_buffer) \
      -buffer_name ${mux}_test_balance_$added -net_name ${mux}_test_balance_net_$added
    estimate_parasitics -placement
    set after [expr {[mux_arrival $config(balance_mode) $config(balance_mode)_slow $output] - [mux_arrival $config(balance_mode) $config(balance_mode)_slow $reference]}]
    set step [expr {$after - $test_gap}]
    if {$step <= 0} {
      error "balance_partitions: a buffer at the test clock of $mux did not delay it"
    }
    incr added
  }
  set line [format "%-12s func gap %7.1f ps  %s gap %7.1f ps before, %7.1f ps after %d buffers (SS, mux output against %s)" \
    $mux $func_gap $config(balance_mode) $before $test_gap $added $config(balance_reference_mux)]
  puts $line
  puts $report $line
}
close $report
