# ============================================================================
# eco_metal.tcl : metal-only functional fix with spare cells
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

read_db $::env(BASE_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] place_settings.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]
define_test_scenes

# Slack at the registers that the fix feeds, by scene, before and after
set fixed_registers {
  {u_host.u_ahb_slave.request$_SDFFE_PP0P_}
  {u_host.u_ahb_slave.request_register[0]$_DFFE_PP_}
  {u_host.u_ahb_slave.request_register[1]$_DFFE_PP_}
  {u_host.u_ahb_slave.request_register[2]$_DFFE_PP_}
  {u_host.u_ahb_slave.request_start$_DFFE_PP_}
  {u_host.u_core_handshake.response_data[8]$_DFFE_PP_}
  {u_host.u_core_handshake.response_data[9]$_DFFE_PP_}
}
proc report_fixed_paths {title registers} {
  global results
  set file $results/8_metal.paths.rpt
  set out [open $file a]
  puts $out "==== $title"
  close $out
  foreach scene [sta::scenes] {
    foreach register $registers {
      report_checks -to [get_pins "$register/D"] -scenes [$scene name] -path_delay min_max \
        -format end -digits 1 >> $file
    }
  }
}

set extract_args [list -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults]
extract_parasitics {*}$extract_args -for_timing
source [file join [file dirname [info script]] edge_margins.tcl]
edge_port_margin
read_modes
edge_derates
file delete $results/8_metal.paths.rpt
report_fixed_paths "release 1.2" $fixed_registers

set block [ord::get_db_block]
set units [$block getDefUnits]
set changes [open $results/8_metal.changes.rpt w]
set touched [dict create]
set used {}

# ----------------------------------------------------------------------------
# Editing helpers
# ----------------------------------------------------------------------------

# The instance of INST/PIN, checked against the master it must have in the
# released netlist, so that a fix never lands on another netlist
proc logic_pin {name master} {
  lassign [split $name /] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal fix: no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal fix: $inst_name is [[$inst getMaster] getName], not $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal fix: $inst_name has no pin $pin"
  }
  return $iterm
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchors are pins, or points {x y} in database units
proc anchor_xy {anchor} {
  if {[llength $anchor] == 2} {
    return $anchor
  }
  return [pin_xy $anchor]
}

proc centre {anchors} {
  set sx 0
  set sy 0
  foreach anchor $anchors {
    lassign [anchor_xy $anchor] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $anchors]}] [expr {$sy / [llength $anchors]}]]
}

# The centre of a spare cluster's cells
proc cluster_xy {cluster} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lappend points [pin_xy [lindex [$inst getITerms] 0]]
    }
  }
  if {[llength $points] == 0} {
    error "metal fix: no spare cluster $cluster"
  }
  return [centre $points]
}

# The root of a clock net, through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The free spare of a kind nearest to a point. A spare is free while every
# input is on its cluster's tie net and no output has a net. A flop must
# also hang on the clock tree of CLOCK.
proc free_spare {kind x y {clock ""}} {
  global used
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\\d+_${kind}_\\d+\$" $name] || $name in $used} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set free 0
      }
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_c*_lo [$net getName]])} {
        set free 0
      }
    }
    if {$free && $clock ne ""} {
      set free [expr {[clock_root [[$inst findITerm CLK] getNet]] eq $clock}]
    }
    if {!$free} {
      continue
    }
    lassign [pin_xy [lindex [$inst getITerms] 0]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal fix: no free spare $kind"
  }
  lappend used [$best getName]
  return $best
}

# Moves one pin to a net, noting both nets for rerouting. dont_touch is
# lifted from a spare and its tie net for the change, and set again after it.
proc join_pin {iterm net} {
  global changes touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
  puts $changes [format "  %-34s %-22s -> %s" "[$inst getName]/[[$iterm getMTerm] getName]" \
    [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

# One spare gate of a fix: KIND near the pins ANCHORS, its pins joined to
# nets by the list PIN NET ...; returns the gate's output net NAME, which is
# made unless it stands already
proc spare_gate {name kind anchors connections {clock ""}} {
  global block changes units
  lassign [centre $anchors] x y
  set inst [free_spare $kind $x $y $clock]
  lassign [pin_xy [lindex [$inst getITerms] 0]] sx sy
  set reach 0
  foreach anchor $anchors {
    lassign [anchor_xy $anchor] ax ay
    set reach [expr {max($reach, abs($sx - $ax) + abs($sy - $ay))}]
  }
  puts $changes [format "%-22s %-6s at (%7.2f, %7.2f) um, %5.1f um from the logic it serves, output %s" \
    [$inst getName] $kind [expr {double($sx) / $units}] [expr {double($sy) / $units}] \
    [expr {double($reach) / $units}] $name]
  set output [$block findNet $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block $name]
  }
  foreach {pin net} $connections {
    join_pin [$inst findITerm $pin] $net
  }
  set out_pin [expr {$kind eq "dff" ? "QN" : "Y"}]
  join_pin [$inst findITerm $out_pin] $output
  return $output
}

proc net_of {iterm} {
  return [$iterm getNet]
}

# The copy of a buffered net nearest to a point: the net itself or the
# output of a buffer below it, which carries the same value
proc nearest_copy {net x y} {
  set best $net
  set best_distance -1
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        lassign [pin_xy $iterm] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------
set layers [split $config(signal_layers) -]
set_routing_layers -signal $config(signal_layers)
global_route -start_incremental

# ----------------------------------------------------------------------------
# F1: a handshake request waits until the index FIFO is empty, with no push
# and no commit pending
# ----------------------------------------------------------------------------
# The BIST start check (_19536_, OA331) already forms the FIFO's busy state
# as three terms on B1 to B3. Their NOR takes the place of the check's
# inverse on the request's rise (_21799_/A2) and on the capture of its
# fields (_19947_/E). A busy FIFO already includes a refused BIST start, so
# the state register keeps its own copy of the check (_19539_).
puts $changes "F1: handshake request waits for the index FIFO"
set busy_a   [logic_pin _19536_/B1 OA331x2_ASAP7_75t_R]
set busy_b   [logic_pin _19536_/B2 OA331x2_ASAP7_75t_R]
set busy_c   [logic_pin _19536_/B3 OA331x2_ASAP7_75t_R]
set rise     [logic_pin _21799_/A2 AO21x1_ASAP7_75t_R]
set capture  [logic_pin _19947_/E AND5x1_ASAP7_75t_R]
set anchors  [list $busy_a $rise $capture]

set idle_bc  [spare_gate eco_fifo_idle_bc nor2 $anchors [list A [net_of $busy_b] B [net_of $busy_c]]]
set busy_bc  [spare_gate eco_fifo_busy_bc inv $anchors [list A $idle_bc]]
set idle     [spare_gate eco_fifo_idle nor2 $anchors [list A [net_of $busy_a] B $busy_bc]]
join_pin $rise $idle
join_pin $capture $idle

# ----------------------------------------------------------------------------
# F2: commits taken by the core, modulo 4, in STATUS[9:8]
# ----------------------------------------------------------------------------
# taken is u_index.commit_valid, one cycle after a commit leaves the FIFO.
# The spare flops give the inverse of the count on QN. The count stands
# beside the handshake's response registers, where STATUS is formed, and
# the commit pulse comes to it from the index store.
puts $changes "F2: commit count in STATUS\[9:8\]"
set taken    [logic_pin _23614_/Y INVx1_ASAP7_75t_R]
set reset    [logic_pin _17637_/Y INVx6_ASAP7_75t_L]
set value_8  [logic_pin _19757_/A1 AO32x1_ASAP7_75t_R]
set value_9  [logic_pin _19761_/A1 AO32x1_ASAP7_75t_R]
set status   [logic_pin _19752_/C1 AO332x1_ASAP7_75t_R]
set register [[[ord::get_db_block] findInst {u_host.u_core_handshake.response_data[8]$_DFFE_PP_}] findITerm CLK]
set clock    [clock_root [net_of $register]]
foreach name {eco_count_0_d eco_count_1_d eco_count_0 eco_count_1} {
  odb::dbNet_create $block $name
}

# STATUS[9:8]: each value bit gains a count bit while STATUS is selected,
# just ahead of the capture mux of response_data, where the value paths
# from the partitions' BIST results have the least slack to lose. Bit 8
# takes the nearest AOI21 and an inverter; bit 9, for which no AOI21 is
# near, takes an inverter and two NAND2 of the same cluster, since its
# value comes from a hold buffer that must keep a short load.
set value_8_n [spare_gate eco_status_8_n aoi21 [list $value_8] \
  [list A1 [net_of $status] A2 [$block findNet eco_count_0] B [net_of $value_8]]]
set status_8  [spare_gate eco_status_8 inv [list $value_8] [list A $value_8_n]]
join_pin $value_8 $status_8
set value_9_n [spare_gate eco_value_9_n inv [list $value_9] [list A [net_of $value_9]]]
set count_9_n [spare_gate eco_status_count_9_n nand2 [list $value_9] \
  [list A [net_of $status] B [$block findNet eco_count_1]]]
set status_9  [spare_gate eco_status_9 nand2 [list $value_9] [list A $value_9_n B $count_9_n]]
join_pin $value_9 $status_9

# Count registers beside them, on the core clock
set anchors   [list $value_8 $value_9]
set count_0_n [spare_gate eco_count_0_n dff $anchors [list D [$block findNet eco_count_0_d]] $clock]
set count_1_n [spare_gate eco_count_1_n dff $anchors [list D [$block findNet eco_count_1_d]] $clock]
set count_0   [spare_gate eco_count_0 inv $anchors [list A $count_0_n]]
set count_1   [spare_gate eco_count_1 inv $anchors [list A $count_1_n]]

# The commit pulse runs about 170 um, from the index store up the west
# column and along the north strip, so a spare buffer in a cluster of each
# (c10, c11) repeats it and keeps its slew within the limit.
set taken_1   [spare_gate eco_taken_1 buf [list [cluster_xy c10]] [list A [net_of $taken]]]
set taken_2   [spare_gate eco_taken_2 buf [list [cluster_xy c11]] [list A $taken_1]]

# count[0] <= reset ? 0 : count[0] ^ taken
# count[1] <= reset ? 0 : count[1] ^ (count[0] & taken)
lassign [centre $anchors] x y
set reset_near [nearest_copy [net_of $reset] $x $y]
set toggle_0  [spare_gate eco_count_0_keep xor2 $anchors [list A $count_0_n B $taken_2]]
spare_gate eco_count_0_d nor2 $anchors [list A $reset_near B $toggle_0]
set carry_n   [spare_gate eco_count_carry_n nand2 $anchors [list A $count_0 B $taken_2]]
set toggle_1  [spare_gate eco_count_1_keep xor2 $anchors [list A $count_1 B $carry_n]]
spare_gate eco_count_1_d nor2 $anchors [list A $reset_near B $toggle_1]
close $changes

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wire and is routed again: the new
# nets, the tie nets that gave up inputs and the nets that gave up loads.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal fix: [llength $used] spares used, [dict size $touched] nets rerouted by the fix"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $results/8_metal.drc.rpt \
  -verbose 1
set markers 0
set drc [open $results/8_metal.drc.rpt r]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router markers left: $markers"

# ----------------------------------------------------------------------------
# Timing and database
# ----------------------------------------------------------------------------
extract_parasitics {*}$extract_args -for_timing
report_stage 8_metal
set count_registers {}
foreach name $used {
  if {[string match *_dff_* $name]} {
    lappend count_registers $name
  }
}
report_fixed_paths "metal fix" [concat $fixed_registers $count_registers]

write_db $results/8_metal.odb
write_def $results/8_metal.def
