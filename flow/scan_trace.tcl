# ============================================================================
# scan_trace.tcl : scan loads and test clocks, followed through the netlist
# ============================================================================
# Shared by the chain definitions (scan_chains.tcl) and the re-stitch after
# the clock tree (scan_restitch.tcl).

# Scan loads of a net
# Buffers, hold buffers and inverters are followed, and each load is
# returned with the parity of the inverters before it. Other loads are
# functional and dropped, since a flop's QN also drives its logic.
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set cell   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} {
          lappend found [list block $iterm $parity]
        }
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $iterm $parity]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $iterm $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        set step [string match INV* $cell]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Test clock port behind a clock pin
# The search goes back through buffers and the clock muxes, which also
# reach the functional clock. Only test_clk ports are kept.
proc scan_clock_port {iterm} {
  set found {}
  set seen [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match test_clk* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches test clocks {$found}"
  }
  return [lindex $found 0]
}
