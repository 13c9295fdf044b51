# ============================================================================
# scan_chains.tcl : chain definitions traced from the stitched block
# ============================================================================
set block [ord::get_db_block]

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

# Partition definitions
# A partition chain is taken whole by the pin it starts at. Its phase is
# the partition's clock pin, which the top maps to its own test clock.
set part_chains [dict create]
if {$config(scan_end) ne "port"} {
  set part_file [file join $::env(PART_DIR) scan_chains.txt]
  set handle [open $part_file r]
  set part_level ""
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      level {
        set part_level [lindex $fields 1]
      }
      chain {
        lassign $fields - index in out length invert
        dict set part_chains $in [dict create out $out length $length invert $invert segments {}]
        set part_in($index) $in
      }
      segment {
        lassign $fields - index - - phase length first last
        set entry [dict get $part_chains $part_in($index)]
        dict lappend entry segments [list $phase $length $first $last]
        dict set part_chains $part_in($index) $entry
      }
      lockup {
        error "$part_file: chain [lindex $fields 1] has a lockup latch, which the top cannot map"
      }
      default {
        if {[llength $fields] > 0 && ![string match #* [lindex $fields 0]]} {
          error "$part_file: cannot read the line: $line"
        }
      }
    }
  }
  close $handle
}

# Trace
set chain_lines {}
set own_lengths {}
for {set i 0} {$i < $config(scan_chains)} {incr i} {
  set in_pin "scan_in\[$i\]"
  set bterm [$block findBTerm $in_pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "chain $i: no net on $in_pin"
  }
  set net      [$bterm getNet]
  set where    $in_pin
  set length   0
  set invert   0
  set flops    {}
  set records  {}
  set on_chain [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $i: $where drives [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind object parity
    set invert [expr {$invert ^ $parity}]

    # Own flop
    if {$kind eq "flop"} {
      set inst [$object getInst]
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        error "chain $i: loops back to $name"
      }
      dict set on_chain $name 1
      lappend flops $name
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      } else {
        set invert [expr {$invert ^ 1}]
      }
      set net   [$output getNet]
      set where $name
      continue
    }

    # Segment ends
    if {[llength $flops] > 0} {
      lappend records [list segment $i $level - $config(scan_phase) [llength $flops] \
        [lindex $flops 0] [lindex $flops end]]
      incr length [llength $flops]
      lappend own_lengths $i [llength $flops]
      set flops {}
    }
    if {$kind eq "port"} {
      set out_pin [$object getName]
      break
    }
    set inst [$object getInst]
    set where [$inst getName]
    if {[dict exists $on_chain $where]} {
      error "chain $i: loops back to $where"
    }
    dict set on_chain $where 1
    if {$kind eq "latch"} {
      lappend records [list lockup $i $where [scan_clock_port [$inst findITerm CLK]]]
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # Partition chain
    set pin [[$object getMTerm] getName]
    set part_level_here [[$inst getMaster] getName]
    if {![dict exists $part_chains $pin] || $part_level_here ne $part_level} {
      error "chain $i: no definition of $part_level_here $pin in the partition's chain file"
    }
    set part [dict get $part_chains $pin]
    foreach segment [dict get $part segments] {
      lassign $segment phase part_length first last
      lappend records [list segment $i $part_level $where \
        [scan_clock_port [$inst findITerm $phase]] $part_length $first $last]
    }
    incr length [dict get $part length]
    set invert [expr {$invert ^ [dict get $part invert]}]
    set net [[$inst findITerm [dict get $part out]] getNet]
    if {$net eq "NULL"} {
      error "chain $i: $where [dict get $part out] is not connected"
    }
  }
  lappend chain_lines [list chain $i $in_pin $out_pin $length $invert] {*}$records
}

# Definitions
set report [open $results/scan_chains.txt w]
puts $report "# scan_chains.txt : scan chain definitions of $level"
puts $report "# Generated by flow/scan_chains.tcl from the stitched netlist."
puts $report "# chain    CHAIN  SCAN_IN  SCAN_OUT  LENGTH  INVERT"
puts $report "# segment  CHAIN  LEVEL  INSTANCE  PHASE  LENGTH  FIRST  LAST"
puts $report "# lockup   CHAIN  INSTANCE  PHASE"
puts $report "level $level"
foreach line $chain_lines {
  switch -- [lindex $line 0] {
    chain   { puts $report [format "%-8s %2d  %-12s %-12s %6d  %d" {*}$line] }
    segment { puts $report [format "%-8s %2d  %-12s %-8s %-10s %6d  %s %s" {*}$line] }
    lockup  { puts $report [format "%-8s %2d  %-44s %s" {*}$line] }
  }
}
close $report
