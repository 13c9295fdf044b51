# ============================================================================
# balance_trees.tcl : fabric tree matched to the core tree in test mode
# ============================================================================
# In shift and capture test_clk0 reaches the core logic through u_clk_core
# and the fabric logic through u_clk_fabric. The tree builder made their
# trees for two unrelated func clocks, so in test mode every path between
# them is a hold path across the difference of their insertion delays
# (run 05: 212 ps at SS). Tree buffers go in at the root of the shorter
# tree, ahead of its first tree cell, until its mean insertion meets that
# of the longer one. They are the tree's own cells, so the two trees keep
# step across corners.

# Root of a register's clock, through the tree's buffers and clock gates
proc clock_root {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach root $roots {
      if {[string match $root/* [$driver getName]]} {
        return [list $root $net]
      }
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers under each root, and one of them to find the root net again
proc root_members {roots sample} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set found [clock_root [$inst findITerm CLK] $roots]
    if {$found ne ""} {
      dict lappend members [lindex $found 0] [$inst findITerm CLK]
    }
  }
  foreach root $roots {
    if {![dict exists $members $root]} {
      error "balance_trees: no register found under $root"
    }
    set all [dict get $members $root]
    set step [expr {max(1, [llength $all] / $sample)}]
    set kept {}
    for {set index 0} {$index < [llength $all]} {incr index $step} {
      lappend kept [lindex $all $index]
    }
    dict set members $root $kept
  }
  return $members
}

# Mean late arrival under each root, in one scene
proc root_means {scene members} {
  set means [dict create]
  dict for {root iterms} $members {
    set times {}
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times $late
      }
    }
    if {[llength $times] == 0} {
      error "balance_trees: no clock arrival under $root in scene $scene"
    }
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

lassign $config(balance_roots) early_root late_root
set scene_slow $config(balance_mode)_slow
set scene_fast $config(balance_mode)_fast
set members [root_members $config(balance_roots) $config(balance_sample)]
set report [open $results/5_cts_balance.rpt w]
proc balance_line {report label scenes members early_root late_root} {
  foreach scene $scenes {
    set means [root_means $scene $members]
    set line [format "%-8s %-14s %s %7.1f ps  %s %7.1f ps  difference %6.1f ps" $label $scene \
      $early_root [dict get $means $early_root] $late_root [dict get $means $late_root] \
      [expr {[dict get $means $late_root] - [dict get $means $early_root]}]]
    puts $line
    puts $report $line
  }
}
balance_line $report before [list $scene_slow $scene_fast] $members $early_root $late_root

# Buffers at the early root, one at a time, until the gap at the slow
# corner is within the tolerance or under half of what one buffer adds
set added 0
set step 0.0
while {$added < $config(balance_most)} {
  set means [root_means $scene_slow $members]
  set gap [expr {[dict get $means $late_root] - [dict get $means $early_root]}]
  if {$gap <= $config(balance_tolerance) || ($step > 0 && $gap < $step / 2)} {
    break
  }
  set root_net [lindex [clock_root [lindex [dict get $members $early_root] 0] $config(balance_roots)] 1]
  insert_buffer -net [$root_net getName] -buffer_cell $config(balance_buffer) \
    -buffer_name balance_${added} -net_name balance_net_${added}
  estimate_parasitics -placement
  set after [root_means $scene_slow $members]
  set step [expr {$gap - ([dict get $after $late_root] - [dict get $after $early_root])}]
  if {$step <= 0} {
    error "balance_trees: a buffer at the root of $early_root did not delay its tree"
  }
  incr added
}
puts "balance: $added buffers at the root of $early_root"
puts $report "buffers added at the root of $early_root: $added"
balance_line $report after [list $scene_slow $scene_fast] $members $early_root $late_root
close $report
