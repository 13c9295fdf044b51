# ============================================================================
# balance_levels.tcl : top registers on the partitions' insertion
# ============================================================================
# The tree builder balances the top's registers against each partition pin
# plus the insertion that the partition's model gives. That figure stands
# about 5 ps above the mean of the partition's registers, and the
# builder's skew reserve left partition 3's registers 27.6 ps before the
# top's at SS in release 1.3's flow. Here the insertion of each side is
# measured at both corners, and chains of delay cells close the gap ahead
# of each partition's clock mux, for the functional clock after the tree
# and for the test clocks in flow/balance_partitions.tcl, and ahead of the
# few top registers that hang on a partition's branch. The routed layout
# is retuned on extracted wires in the ECO stage, which corrects a test
# clock in either direction: a partition that runs ahead of the top's
# registers takes a longer chain, and one that the top's registers run
# ahead of, with no chain left to take out, has the top's own test branch
# lengthened ahead of the root muxes. The functional branch of the top is
# never delayed.

# Clock pins of the muxes
# Each clock mux is an OA222 that takes its functional clock and its test
# clock on two pins each. The tree builder fed the two functional pins from
# two leaves, so the edge passed the mux by two ways: the late arrival took
# the slower one, the early arrival the faster one, and the two separate
# at the root, where no common path credit is given. Every port delay that
# counts from a register behind the core mux lost that difference (run 18:
# w1_tvalid). The pins of each clock are joined on one net here.

# Source port of a net, back through buffers and the tree's cells
proc net_source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The mux cell of a group and its input pins by source port
proc mux_cell {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [$inst getName]] && [string match OA222* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "balance_levels: no mux cell in $prefix"
}

proc mux_inputs {prefix} {
  set inputs [dict create]
  foreach iterm [[mux_cell $prefix] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [net_source_port [$iterm getNet]]
    if {$port ne ""} {
      dict lappend inputs $port $iterm
    }
  }
  return $inputs
}

# Joins the pins of one clock on the first pin's net; a tree cell left
# without loads goes with its net
proc join_mux_pins {prefix port} {
  set iterms [dict get [mux_inputs $prefix] $port]
  set keep [[lindex $iterms 0] getNet]
  set joined 0
  foreach iterm [lrange $iterms 1 end] {
    set old [$iterm getNet]
    if {$old eq $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $keep
    incr joined
    set loads [lmap pin [$old getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        set driver [$pin getInst]
        puts "balance_levels: [$driver getName] drives nothing after the join and is removed"
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  return $joined
}

# Measures
# Late arrival of a pin in one scene, from its clock's own edge
proc late_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "balance_levels: no rising arrival at $pin in scene $scene"
  }
  set mode [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : "func"}]
  set_mode $mode
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set_mode func
  return [expr {$late - $edge}]
}

# Greatest rising slew of a pin in one scene
proc rise_slew {scene pin} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 [get_pins $pin]]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least most]} {
    error "balance_levels: no slew at $pin in scene $scene:\n$text"
  }
  return $most
}

# The partition's mean register insertion at a corner and a pin slew, from
# the table that its views carry
proc partition_insertion {corner slew} {
  global part_tables
  set rows [dict get $part_tables $corner]
  lassign [lindex $rows 0] slew0 late0
  if {$slew <= $slew0} {
    return $late0
  }
  foreach row [lrange $rows 1 end] {
    lassign $row slew1 late1
    if {$slew <= $slew1} {
      return [expr {$late0 + ($slew - $slew0) / ($slew1 - $slew0) * ($late1 - $late0)}]
    }
    lassign $row slew0 late0
  }
  return $late0
}

# Mean late arrival of a set of clock pins in one scene
proc mean_arrival {scene pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $scene $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay cells
# A branch gets a short chain of cells ahead of its load pins. Each cell of
# the list is first tried alone in that place, at both corners, and those
# delays judge what the rest of a chain could still do. Cells of every
# threshold are offered because their delays scale apart between the
# corners: the top's long wires make its tree relatively slower at FF than
# a partition's, which a chain of one kind of cell could not make up.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  odb::dbInst_destroy $inst
  foreach pin $loads {
    $pin connect $input
  }
  odb::dbNet_destroy $output
}

# The cell stands at the first load, so that the branch's long wire stays
# ahead of the chain as the tree built it: the estimates before routing
# read that wire too slow at SS, at the top's registers and at the
# partition pins alike, and a chain at the far end of it read another
# error than the tree's.
proc add_delay {load_pins cell name} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set first [lindex $load_pins 0]
  set load [string range $first 0 [string last / $first]-1]
  lassign [[$block findInst $load] getLocation] x y
  set inst [insert_buffer -load_pins $load_pins -buffer_cell $cell -buffer_name $name \
    -net_name ${name}_net -load_pins_on_diff_nets -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
  set found [expr {[catch {$inst getName} label] ? [get_full_name $inst] : $label}]
  return [[ord::get_db_block] findInst $found]
}

# {cell {delay per scene}} of each cell alone ahead of the pins, where the
# command measure gives the branch's arrival per scene
proc cell_delays {load_pins measure} {
  global config
  set base [{*}$measure]
  set delays [dict create]
  foreach cell $config(level_delay_cells) {
    set inst [add_delay $load_pins $cell level_trial]
    estimate_parasitics -placement
    dict set delays $cell [lmap after [{*}$measure] before $base {expr {$after - $before}}]
    remove_delay $inst
  }
  estimate_parasitics -placement
  return $delays
}

# Chains of at most most cells, {cells {delay per scene}}, the empty one first
proc chains {delays most} {
  set zero [lmap value [lindex [dict values $delays] 0] {expr {0.0}}]
  set found [list [list {} $zero]]
  set frontier $found
  set cells [dict keys $delays]
  for {set length 1} {$length <= $most} {incr length} {
    set next {}
    foreach chain $frontier {
      lassign $chain members sums
      set first [expr {[llength $members] ? [lsearch -exact $cells [lindex $members end]] : 0}]
      foreach cell [lrange $cells $first end] {
        lappend next [list [concat $members $cell] [lmap sum $sums delay [dict get $delays $cell] {expr {$sum + $delay}}]]
      }
    }
    lappend found {*}$next
    set frontier $next
  }
  return $found
}

# Best chain against the delays that a branch must take out: the least
# worst error over the scenes, then the fewest cells, as {cells error sums}
proc best_chain {options targets} {
  set best ""
  foreach chain $options {
    lassign $chain members sums
    set error 0.0
    foreach target $targets sum $sums {
      set error [expr {max($error, abs($target - $sum))}]
    }
    if {$best eq "" || $error < [lindex $best 1] - 0.05} {
      set best [list $members $error $sums]
    }
  }
  return $best
}

# Chain of a partition's branch, grown one cell at a time on the real
# layout: each cell of the list is tried in the next place, and the one is
# kept whose measured gap leaves the least error for the best chain of the
# remaining places by the single delays. It stops where no cell beats
# stopping. Delays of cells in a chain do not add exactly, since each
# drives the next one's pin and the wire is split anew.
proc grow_chain {load_pins label measure singles most} {
  global config
  set db [ord::get_db]
  set tails {}
  for {set length 0} {$length < $most} {incr length} {
    lappend tails [chains $singles $length]
  }
  set members {}
  set need [{*}$measure]
  while {[llength $members] < $most} {
    set rest [lindex $tails [expr {$most - [llength $members] - 1}]]
    set best_cell ""
    set best_error [tcl::mathfunc::max {*}[lmap value $need {expr {abs($value)}}]]
    set best_need $need
    set inst [add_delay $load_pins [lindex $config(level_delay_cells) 0] ${label}_level_[llength $members]]
    foreach cell $config(level_delay_cells) {
      $inst swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set trial [{*}$measure]
      set error [lindex [best_chain $rest $trial] 1]
      if {$error < $best_error - 0.05} {
        set best_cell $cell
        set best_error $error
        set best_need $trial
      }
    }
    if {$best_cell eq ""} {
      remove_delay $inst
      estimate_parasitics -placement
      break
    }
    $inst swapMaster [$db findMaster $best_cell]
    estimate_parasitics -placement
    lappend members $best_cell
    set need $best_need
  }
  return $members
}

# Driver of a branch
# The smallest cell of the list delays a branch by some 15 ps at SS and
# 10 ps at FF, more than some branches need. Where the tree's own buffer
# ahead of a branch drives nothing else, the retune on the routed layout
# tries its size among the tree's cells as well, for the steps between.
# It is left out after the tree: there it moved the hold repair of the
# input ports enough to take 26 ps of setup off the slowest of them.
proc size_driver {load_pins label measure} {
  global config
  set db [ord::get_db]
  set block [ord::get_db_block]
  set first [lindex $load_pins 0]
  set iterm [[$block findInst [string range $first 0 [string last / $first]-1]] findITerm [string range $first [string last / $first]+1 end]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match *${label}_level_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $config(clock_buffers)} {
    return ""
  }
  foreach pin [$net getITerms] {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[$pin isInputSignal] && ![string match *${label}_level_* [[$pin getInst] getName]] && $name ni $load_pins} {
      return ""
    }
  }
  set original [[$driver getMaster] getName]
  set best_cell $original
  set best_error [tcl::mathfunc::max {*}[lmap value [{*}$measure] {expr {abs($value)}}]]
  foreach cell $config(clock_buffers) {
    $driver swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set error [tcl::mathfunc::max {*}[lmap value [{*}$measure] {expr {abs($value)}}]]
    if {$error < $best_error - 0.05} {
      set best_cell $cell
      set best_error $error
    }
  }
  $driver swapMaster [$db findMaster $best_cell]
  estimate_parasitics -placement
  return [expr {$best_cell eq $original ? "" : "[$driver getName] $original to $best_cell"}]
}

# Gaps
# The top's registers all hang behind the core mux, so their mean moves
# with its output. A partition's registers stand at its pin's arrival
# plus the insertion of its views at the pin's slew.
proc top_arrival {scene} {
  global level_top_base level_core_base level_core_output
  expr {[dict get $level_top_base $scene] + [late_arrival $scene $level_core_output] - [dict get $level_core_base $scene]}
}

proc part_arrival {scene part} {
  set corner [lindex [split $scene _] end]
  set pin $part/clk
  expr {[late_arrival $scene $pin] + [partition_insertion $corner [rise_slew $scene $pin]]}
}

proc level_gaps {scenes parts} {
  set gaps [dict create]
  foreach part $parts {
    dict set gaps $part [lmap scene $scenes {expr {[top_arrival $scene] - [part_arrival $scene $part]}}]
  }
  return $gaps
}

proc level_line {line} {
  global level_report
  puts $line
  puts $level_report $line
  flush $level_report
}

proc gap_lines {label scenes parts} {
  set gaps [level_gaps $scenes $parts]
  set index 0
  foreach scene $scenes {
    level_line [format "%-8s %-14s top minus partition registers, late means: %s" $label $scene \
      [join [lmap part $parts {format "%s %+.1f" $part [lindex [dict get $gaps $part] $index]}] "  "]]
    incr index
  }
}

# Load pins of one clock at a mux, as instance/pin names
proc clock_pins {prefix port} {
  lmap iterm [dict get [mux_inputs $prefix] $port] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

# Clock pins of the top's registers on one clock in one mode
proc top_register_pins {mode clock} {
  set block [ord::get_db_block]
  set_mode $mode
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set_mode func
  return $pins
}

# Balance of one mode: top_clock names the clock of the top's registers,
# part_ports the clock at each partition's mux whose pins take the chain.
# Only partitions are delayed. A cell on the top's functional branch would
# delay every register of the top, and with them the reference of every
# port budget, so that all port paths lose its derates, and hold repair
# pads the inputs at FF for it (a trial with 57 ps there: setup at SS fell
# from +38.6 to +10.6 ps at global route).
proc balance_mode {mode top_clock part_ports} {
  global config level_top_base level_core_base level_core_output
  set scenes [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
  set parts $config(level_partitions)

  # Base of the top's registers
  set top_pins [top_register_pins $mode $top_clock]
  set level_core_output "[[mux_cell $config(level_core_mux)] getName]/Y"
  set level_top_base [dict create]
  set level_core_base [dict create]
  foreach scene $scenes {
    dict set level_top_base $scene [mean_arrival $scene $top_pins]
    dict set level_core_base $scene [late_arrival $scene $level_core_output]
  }
  gap_lines before $scenes $parts

  # Each partition's chain
  foreach part $parts prefix $config(level_partition_muxes) port $part_ports {
    set load_pins [clock_pins $prefix $port]
    set singles [cell_delays $load_pins [list apply {{scenes part} {lmap scene $scenes {part_arrival $scene $part}}} $scenes $part]]
    set measure [list apply {{scenes part} {dict get [level_gaps $scenes [list $part]] $part}} $scenes $part]
    set members [grow_chain $load_pins ${mode}_$part $measure $singles $config(level_most)]
    level_line [format "%-8s %-12s %-10s %s" $mode $prefix $port [expr {[llength $members] ? [join $members] : "no cells"}]]
  }
  gap_lines after $scenes $parts
}

# Top flops on a partition's branch
# A few of the top's own flops (spares beside the lockup latches) hang
# behind a partition's mux, and in test mode they are the only top
# registers on that partition's clock. Each leaf of them takes a chain that
# brings its mean to the partition's registers.
proc partition_flops {prefix} {
  set block [ord::get_db_block]
  set output [[[mux_cell $prefix] findITerm Y] getNet]
  set leaves [dict create]
  set todo [list $output]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {![$master isBlock] && [regexp {^S?DFF|^SDFH} [$master getName]]} {
        dict lappend leaves [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

proc balance_partition_flops {} {
  global config
  set scenes {slow fast}
  foreach part $config(level_partitions) prefix $config(level_partition_muxes) {
    dict for {net pins} [partition_flops $prefix] {
      set measure [list apply {{scenes pins} {lmap scene $scenes {mean_arrival $scene $pins}}} $scenes $pins]
      set gap [list apply {{scenes pins part} {lmap scene $scenes {expr {[part_arrival $scene $part] - [mean_arrival $scene $pins]}}}} \
        $scenes $pins $part]
      set members [grow_chain $pins ${part}_flops $gap [cell_delays $pins $measure] $config(level_flop_most)]
      set error [tcl::mathfunc::max {*}[lmap value [{*}$gap] {expr {abs($value)}}]]
      level_line [format "%-8s %-12s %d flops on %s: %s, then within %.1f ps of %s's registers (%s)" \
        func $prefix [llength $pins] $net [expr {[llength $members] ? [join $members] : "no cells"}] $error $part \
        [join [lmap scene $scenes value [{*}$measure] {format "%s %+.1f" $scene [expr {$value - [part_arrival $scene $part]}]}] "  "]]
    }
  }
}

# Chain cells of a branch by their name, label as given to grow_chain
proc chain_cells {label} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *${label}_level_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Top's test branch
# Where the top's registers run early against a partition on their own
# test clock, a partition chain cannot help, since it only delays. The
# top's test clock then takes a chain of its own ahead of the test pins of
# each root mux (config balance_roots), with the same cells at every root
# so that the fabric and core trees keep the step of flow/balance_trees.tcl.
# It leaves func alone, and no port budget counts in shift or capture.
# Only a gap that the partition's best chain would leave wider than
# config level_top_goal on the top's early side calls for it, and then the
# chain of least delay that brings every such gap within that goal is
# taken, or failing one the chain of least error. Top delay beyond that
# need would only buy finer steps of the partitions' chains, at the cost
# of the other partitions' branches, which must follow the top in shift.

# Gap that a partition's best chain would leave, per scene
proc level_residual {options gap} {
  lmap target $gap sum [lindex [best_chain $options $gap] 2] {expr {$target - $sum}}
}

# Widest of the residuals after a top delay of sums
proc top_residual {shared sums} {
  set worst {}
  foreach {part options gap} $shared {
    set residual [level_residual $options [lmap value $gap delay $sums {expr {$value + $delay}}]]
    set worst [expr {[llength $worst] ? [lmap value $worst other $residual {
      expr {abs($other) > abs($value) ? $other : $value}
    }] : $residual}]
  }
  return $worst
}

# errors holds each partition's offset of the extracted wires over the
# estimates
proc retune_top_branch {mode top_clock ports scenes errors} {
  global config
  set core_root $config(level_core_mux)
  foreach root $config(balance_roots) {
    foreach inst [chain_cells ${mode}_$root] {
      remove_delay $inst
    }
  }
  set parts {}
  foreach part $config(level_partitions) prefix $config(level_partition_muxes) port $ports {
    if {$port eq $top_clock} {
      foreach inst [chain_cells ${mode}_$part] {
        remove_delay $inst
      }
      lappend parts $part $prefix $port
    }
  }
  estimate_parasitics -placement
  if {[llength $parts] == 0} {
    return
  }

  # Bare gaps and the chains that each partition could take
  set shared {}
  foreach {part prefix port} $parts {
    set singles [cell_delays [clock_pins $prefix $port] \
      [list apply {{scenes part} {lmap scene $scenes {part_arrival $scene $part}}} $scenes $part]]
    set gap [lmap value [dict get [level_gaps $scenes [list $part]] $part] offset [dict get $errors $part] {
      expr {$value + $offset}
    }]
    lappend shared $part [chains $singles $config(level_most)] $gap
  }
  set zero [lmap scene $scenes {expr {0.0}}]
  set bare [top_residual $shared $zero]
  set goal $config(level_top_goal)
  if {[tcl::mathfunc::min {*}$bare] >= -$goal} {
    level_line [format "%-8s %-12s %-10s no cells (partition gaps left %s)" $mode [join $config(balance_roots) /] $top_clock \
      [join [lmap value $bare {format %+.1f $value}]]]
    return
  }

  # Least delay within the goal
  set load_pins [clock_pins $core_root $top_clock]
  set singles [cell_delays $load_pins [list apply {{scenes} {lmap scene $scenes {top_arrival $scene}}} $scenes]]
  set best ""
  foreach chain [chains $singles $config(level_most)] {
    lassign $chain members sums
    set residual [top_residual $shared $sums]
    set error [tcl::mathfunc::max {*}[lmap value $residual {expr {abs($value)}}]]
    set delay [tcl::mathfunc::max {*}$sums]
    set within [expr {$error <= $goal}]
    if {$best eq "" || ($within && ![dict get $best within]) ||
        ($within && [dict get $best within] && $delay < [dict get $best delay]) ||
        (!$within && ![dict get $best within] && $error < [dict get $best error] - 0.05)} {
      set best [dict create members $members residual $residual error $error delay $delay within $within]
    }
  }
  set members [dict get $best members]

  # Same cells at every root
  foreach root $config(balance_roots) {
    set pins [clock_pins $root $top_clock]
    set index 0
    foreach cell $members {
      add_delay $pins $cell ${mode}_${root}_level_$index
      incr index
    }
  }
  estimate_parasitics -placement
  level_line [format "%-8s %-12s %-10s %s at each root (partition gaps left %s, then %s by single delays)" \
    $mode [join $config(balance_roots) /] $top_clock [expr {[llength $members] ? [join $members] : "no cells"}] \
    [join [lmap value $bare {format %+.1f $value}]] [join [lmap value [dict get $best residual] {format %+.1f $value}]]]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Report and the insertion tables of the partition's views
proc open_levels {report} {
  global config part_tables level_report
  set level_report [open $report w]
  set part_tables [dict create]
  foreach corner {slow fast} {
    set rows {}
    set channel [open $config(level_insertion)_$corner.insertion]
    foreach line [split [string trim [read $channel]] \n] {
      lappend rows [list [lindex $line 1] [lindex $line 3]]
    }
    close $channel
    dict set part_tables $corner [lsort -real -index 0 $rows]
  }
}

# After the tree: joined mux pins, the functional clock at both corners,
# then the top's flops behind the partitions' muxes
proc balance_functional {} {
  global config
  foreach prefix $config(level_muxes) {
    dict for {port iterms} [mux_inputs $prefix] {
      set joined [join_mux_pins $prefix $port]
      if {$joined > 0} {
        level_line "$prefix: $joined pin of $port joined to the net of [[[lindex $iterms 0] getMTerm] getName]"
      }
    }
  }
  estimate_parasitics -placement
  balance_mode func $config(level_clock) [lmap part $config(level_partitions) {string cat $config(level_clock)}]
  balance_partition_flops
}

# Retune on extracted wires
# The estimates before routing read the long clock wires too slow at SS,
# and not by the same share on every branch (in one trial by 15 ps at the
# top's registers and 7 ps at partition 0's in shift). On the routed layout each
# branch's gap is read on the extracted wires and on estimates, and the
# difference is kept as the estimates' error on that branch. Its chain,
# which stands at the mux with short wires of its own, is then taken out
# and grown again on estimates plus that error. In a test mode the top's
# test branch is set first (retune_top_branch), and the partitions' chains
# are grown on it. The new cells are placed and routed, and the gaps read
# again on extracted wires. The caller opens an incremental global route,
# which this closes. The repairs that follow in the ECO left the gaps
# within 0.1 ps of these readings, so one retune suffices.
proc retune_levels {extract_args route_args} {
  global config level_top_base level_core_base level_core_output
  set parts $config(level_partitions)
  set modes [list func $config(level_clock) [lmap part $parts {string cat $config(level_clock)}] \
    $config(balance_mode) $config(scan_phase) \
    [lmap prefix $config(level_partition_muxes) {lindex [lsearch -all -inline -glob [dict keys [mux_inputs $prefix]] test_clk*] 0}]]
  set level_core_output "[[mux_cell $config(level_core_mux)] getName]/Y"

  # Gaps on extracted wires and on estimates
  set gaps [dict create]
  foreach kind {extracted estimated} {
    if {$kind eq "estimated"} {
      estimate_parasitics -placement
    }
    foreach {mode top_clock ports} $modes {
      set scenes [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
      set top_pins [top_register_pins $mode $top_clock]
      foreach scene $scenes {
        dict set level_top_base $scene [mean_arrival $scene $top_pins]
        dict set level_core_base $scene [late_arrival $scene $level_core_output]
      }
      dict set gaps $kind $mode [level_gaps $scenes $parts]
      if {$kind eq "extracted"} {
        gap_lines routed $scenes $parts
      }
    }
    foreach part $parts prefix $config(level_partition_muxes) {
      dict for {net pins} [partition_flops $prefix] {
        dict set gaps $kind flops $part [lmap scene {slow fast} {expr {[part_arrival $scene $part] - [mean_arrival $scene $pins]}}]
      }
    }
  }

  # Chains again, on estimates plus their error
  foreach {mode top_clock ports} $modes {
    set scenes [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
    set top_pins [top_register_pins $mode $top_clock]
    foreach scene $scenes {
      dict set level_top_base $scene [mean_arrival $scene $top_pins]
      dict set level_core_base $scene [late_arrival $scene $level_core_output]
    }
    set errors [dict create]
    foreach part $parts {
      dict set errors $part [lmap routed [dict get $gaps extracted $mode $part] estimated [dict get $gaps estimated $mode $part] {
        expr {$routed - $estimated}
      }]
    }
    if {$mode ne "func"} {
      retune_top_branch $mode $top_clock $ports $scenes $errors
    }
    foreach part $parts prefix $config(level_partition_muxes) port $ports {
      set error [dict get $errors $part]
      foreach inst [chain_cells ${mode}_$part] {
        remove_delay $inst
      }
      estimate_parasitics -placement
      set load_pins [clock_pins $prefix $port]
      set singles [cell_delays $load_pins [list apply {{scenes part} {lmap scene $scenes {part_arrival $scene $part}}} $scenes $part]]
      set measure [list apply {{scenes part error} {
        lmap gap [dict get [level_gaps $scenes [list $part]] $part] offset $error {expr {$gap + $offset}}
      }} $scenes $part $error]
      set members [grow_chain $load_pins ${mode}_$part $measure $singles $config(level_most)]
      set sized [size_driver $load_pins ${mode}_$part $measure]
      level_line [format "%-8s %-12s %-10s %s%s (estimates' error %s)" $mode $prefix $port \
        [expr {[llength $members] ? [join $members] : "no cells"}] [expr {$sized ne "" ? ", $sized" : ""}] \
        [join [lmap value $error {format %+.1f $value}]]]
    }
  }
  foreach part $parts prefix $config(level_partition_muxes) {
    if {![dict exists $gaps extracted flops $part]} {
      continue
    }
    set error [lmap routed [dict get $gaps extracted flops $part] estimated [dict get $gaps estimated flops $part] {
      expr {$routed - $estimated}
    }]
    # The spare flops are kept from every repair, and are let go here for
    # the cells ahead of their clock pins alone.
    set held {}
    dict for {net pins} [partition_flops $prefix] {
      foreach pin $pins {
        set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend held $inst
        }
      }
    }
    foreach inst [chain_cells ${part}_flops] {
      remove_delay $inst
    }
    estimate_parasitics -placement
    dict for {net pins} [partition_flops $prefix] {
      set measure [list apply {{scenes pins} {lmap scene $scenes {mean_arrival $scene $pins}}} {slow fast} $pins]
      set gap [list apply {{pins part error} {
        lmap scene {slow fast} offset $error {expr {[part_arrival $scene $part] - [mean_arrival $scene $pins] + $offset}}
      }} $pins $part $error]
      set members [grow_chain $pins ${part}_flops $gap [cell_delays $pins $measure] $config(level_flop_most)]
      level_line [format "%-8s %-12s %d flops on %s: %s" func $prefix [llength $pins] $net \
        [expr {[llength $members] ? [join $members] : "no cells"}]]
    }
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }

  # Placed, routed and read again
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_parasitics {*}$extract_args -for_timing
  foreach {mode top_clock ports} $modes {
    set scenes [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
    set top_pins [top_register_pins $mode $top_clock]
    foreach scene $scenes {
      dict set level_top_base $scene [mean_arrival $scene $top_pins]
      dict set level_core_base $scene [late_arrival $scene $level_core_output]
    }
    gap_lines retuned $scenes $parts
  }
}
