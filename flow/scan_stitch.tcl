# ============================================================================
# scan_stitch.tcl : balanced scan chains stitched by location
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set chains $config(scan_chains)

# Scan flops, each with its placed centre
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}

# Chain ends
# A chain starts at its scan_in port. It ends at its scan_out port in a
# partition, and at the top at the lockup latch that feeds the chain into
# partition 0, found through that pin's driver.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}
proc lockup_for {block part index} {
  set inst [$block findInst $part]
  set net [[$inst findITerm "scan_in\[$index\]"] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no lockup latch before $part scan_in\[$index\]"
    }
    set cell [[$driver getMaster] getName]
    if {[string match DLL* $cell] && [string match *lockup* [$driver getName]]} {
      return $driver
    }
    if {![string match BUF* $cell]} {
      error "$part scan_in\[$index\] is driven by [$driver getName] ($cell), not a lockup latch"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set ends {}
for {set i 0} {$i < $chains} {incr i} {
  set in_net [port_net $block "scan_in\[$i\]"]
  set in_x [[lindex [$in_net getBTerms] 0] getBBox]
  if {$config(scan_end) eq "port"} {
    set out_bterm [$block findBTerm "scan_out\[$i\]"]
    set sink $out_bterm
  } else {
    set sink [[lockup_for $block $config(scan_end) $i] findITerm D]
  }
  lappend ends [list $i [expr {([$in_x xMin] + [$in_x xMax]) / 2}] $in_net $sink]
}
set ends [lsort -integer -index 1 $ends]

# Placeholder paths
# The RTL ties each partition scan_out to its scan_in. The output port is
# cut loose from that net, along with any buffer that synthesis put there.
if {$config(scan_end) eq "port"} {
  foreach end $ends {
    set bterm [lindex $end 3]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Order
# Flops are cut into one column band a chain, equal in count. Each band is
# walked down its west half and up its east half, so both ends of every
# chain lie at the north edge beside the test pins.
set flops [lsort -integer -index 1 $flops]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set order {}
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$base + ($c < $extra ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 2 [lrange $band $half end]]
  lappend order [concat $down $up]
  incr start $length
}

# Stitch
# ASAP7's scan flop has only QN, so each chain inverts at every flop.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set stitched [dict create]
set detail [open $results/scan_chains_gplace.order w]
foreach end $ends band $order {
  lassign $end index x in_net sink
  set previous $in_net
  foreach entry $band {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $detail "$index [$inst getName]"
  }
  if {$config(scan_end) eq "port"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $sink connect $out_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    set box [[lindex $band end 0] getBBox]
    $driver setLocation [$box xMin] [$box yMin]
    $driver setPlacementStatus PLACED
  } else {
    $sink disconnect
    $sink connect $previous
  }
  dict set stitched $index [llength $band]
}
close $detail

# Chain definitions
# The definitions are traced from the netlist just stitched. A count of own
# flops that differs from the stitch means a chain was joined wrongly. The
# chains are stitched again after the clock tree (scan_restitch.tcl), which
# writes the definitions that the tests and views take.
set chain_file scan_chains_gplace.txt
source [file join [file dirname [info script]] scan_chains.tcl]
if {[lsort -integer -stride 2 -index 0 $own_lengths] ne [lsort -integer -stride 2 -index 0 [dict get $stitched]]} {
  error "traced chains {$own_lengths} differ from the stitched ones {$stitched}"
}
puts "scan: $total flops in $chains chains of $base to [expr {$base + ($extra > 0)}]"
