# ============================================================================
# scan_restitch.tcl : scan chains ordered by clock leaf after the tree
# ============================================================================
# The chains were stitched by location after global placement, before any
# tree existed, so two neighbours on a chain often hang from different
# branches of the tree. In shift every such hop is a hold path across the
# uncommon part of their clock paths, with its derate, and took hold cells
# (release 1.0: 2,861 of the partition's hold cells, and 6,125 strings of
# them at the top, drove a scan input). Here each chain keeps its flops, its length, its
# ends and the flop that closes it, so its segments, phases, lockup latches
# and inversion stay as they were; only the order of its flops changes.
# Within a chain, flops that share a clock leaf follow one another, so most
# hops launch and capture on one leaf net. The leaves follow the chain's old
# path: down the west half of its band and up the east half.
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

# Own flops of each chain, in their present order, with the net that feeds
# the first. The trace stops at the chain's first load that is not an own
# flop: its scan_out port, or at the top the lockup latch before partition 0.
proc own_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "restitch: chain $index has no net on scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set flops {}
  set head ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "restitch: chain $index has [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind iterm parity
    if {$kind ne "flop"} {
      break
    }
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    error "restitch: chain $index has [llength $flops] own flops"
  }
  return [list $head $flops]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New order of one chain's flops: grouped by the net at their clock pin,
# groups down the west half of the chain's band and up the east half by
# their centres, flops within a group the same way. The last flop stays
# last, since it drives the chain's end.
proc leaf_order {flops} {
  set last [lindex $flops end]
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [centre $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set west {}
  set east {}
  dict for {leaf members} $groups {
    set sx 0
    set sy 0
    set placed {}
    foreach inst $members {
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
      lappend placed [list $inst $x $y]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    if {$cx < $middle} {
      lappend west [list $cy [lsort -integer -decreasing -index 2 $placed]]
    } else {
      lappend east [list $cy [lsort -integer -increasing -index 2 $placed]]
    }
  }
  set order {}
  foreach group [concat [lsort -integer -decreasing -index 0 $west] [lsort -integer -increasing -index 0 $east]] {
    foreach entry [lindex $group 1] {
      lappend order [lindex $entry 0]
    }
  }
  lappend order $last
  return $order
}

# Hops whose launch and capture flops share the net at their clock pins
proc shared_leaf_hops {flops} {
  set shared 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
      incr shared
    }
  }
  return $shared
}

set restitched [dict create]
set hops_before 0
set shared_before 0
set shared_after 0
set detail [open $results/scan_chains.order w]
for {set index 0} {$index < $config(scan_chains)} {incr index} {
  lassign [own_chain $block $index] head flops
  set order [leaf_order $flops]
  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
    error "restitch: chain $index lost or gained flops"
  }
  incr hops_before [expr {[llength $flops] - 1}]
  incr shared_before [shared_leaf_hops $flops]
  incr shared_after [shared_leaf_hops $order]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $detail "$index [$inst getName]"
  }
  dict set restitched $index [llength $order]
}
close $detail

# Buffers that drove only scan inputs of the old order now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts [format "restitch: %d hops, %d on one clock leaf before, %d after; %d idle buffers removed" \
  $hops_before $shared_before $shared_after $removed]

# Definitions of the re-stitched chains, which the tests and views take
set chain_file scan_chains.txt
source [file join [file dirname [info script]] scan_chains.tcl]
if {[lsort -integer -stride 2 -index 0 $own_lengths] ne [lsort -integer -stride 2 -index 0 [dict get $restitched]]} {
  error "restitch: traced chains {$own_lengths} differ from the re-stitched ones {$restitched}"
}
