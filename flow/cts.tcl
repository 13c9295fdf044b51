# ============================================================================
# cts.tcl : clock trees, macro clocks and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $results/4_place.odb
source [file join [file dirname [info script]] place_settings.tcl]
set block [ord::get_db_block]

# Delay cells
# The placement stages bar every cell of fractional drive. Its delay
# buffers are freed for hold repair, which would otherwise string several
# plain buffers on each late-clocked input.
unset_dont_use [get_lib_cells */$config(hold_cells)]

# Clock wires
set_wire_rc -clock -layer $config(clock_rc_layer)

# Memory clock pins
# The tree builder would give the memories a tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock
# net here and joined to the nearest leaf of the register tree below.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $config(tree_memories)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_clocks]"

# Clock trees
clock_tree_synthesis \
  -buf_list $config(clock_buffers) \
  -root_buf $config(clock_root) \
  -max_skew $config(clock_skew)

# Memory clocks beside the register tree
# A leaf is a net that a tree buffer drives and that feeds no further
# buffer. Each memory takes the leaf under its own clock net whose driver
# stands nearest to its clock pin, through a copy of that driver of its
# own: a memory clock pin loads as much as a whole cluster of registers,
# and on the leaf itself it slowed the edges at the registers beside it
# (run 07: 83.7 ps at u_vector.pin_we[0]). The copy hangs on the leaf
# driver's input, so the memory is clocked with the leaf's registers.
proc tree_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    set inner 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
          set inner 1
        }
      }
    }
    if {!$inner && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}
set memory_driver [[ord::get_db] findMaster $config(memory_driver)]
set copies 0
foreach pair $memory_clocks {
  lassign $pair iterm net
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [[$leaf getFirstOutput] getInst]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    puts "memory [[$iterm getInst] getName] clock on [$net getName], which has no tree"
    continue
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set copy [odb::dbInst_create $block $memory_driver "memory_clock_driver_$copies"]
  set copy_net [odb::dbNet_create $block "memory_clock_$copies"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $iterm connect $copy_net
  set box [$leaf_driver getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  incr copies
  puts [format "memory %s clock beside leaf %s, driver %.1f um from its pin" \
    [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
detailed_placement

# Scan chains in the order of the tree's leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

# Constraints after the tree
# Port delays now count from the registers' mean clock arrival, which the
# constraints find once the tree is marked as built.
source [file join [file dirname [info script]] test_modes.tcl]
set_propagated_clock [all_clocks]
define_test_scenes
estimate_parasitics -placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] edge_margins.tcl]
edge_port_margin
read_modes
estimate_parasitics -placement
if {[info exists config(level_muxes)]} {
  source [file join [file dirname [info script]] balance_levels.tcl]
  open_levels $results/5_cts_balance_levels.rpt
  balance_functional
}
if {[llength $config(balance_roots)] > 0} {
  source [file join [file dirname [info script]] balance_trees.tcl]
}
if {[llength $config(balance_partition_muxes)] > 0} {
  source [file join [file dirname [info script]] balance_partitions.tcl]
}
if {[info exists config(useful_skew)]} {
  source [file join [file dirname [info script]] useful_skew.tcl]
  useful_skew 5_cts
}
report_stage 5_cts_tree

# The tree now clocks the spare flops: from here no step may change them
source [file join [file dirname [info script]] spares.tcl]
protect_spares flops

# Extra hold margin where flat timing needs it, for the repairs only
edge_derates

# Timing repair
# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both, in every mode that the level times. Hold repair pads only the
# ends that miss the margin (hold_repair_options, from the layout tool's
# hook): by default it also pads ends that meet it narrowly, which took
# most of the delay cells of release 1.0.
repair_design -slew_margin $config(slew_margin)
repair_timing -setup_margin $config(setup_margin) -hold_margin $config(hold_margin) -skip_buffer_removal \
  {*}[hold_repair_options] -max_buffer_percent $config(hold_buffers_pct)
source [file join [file dirname [info script]] control_nets.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_cts

write_db $results/5_cts.odb
write_def $results/5_cts.def
