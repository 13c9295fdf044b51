# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed level
# ============================================================================
set level     $::env(LEVEL)
set floorplan $::env(FLOORPLAN_DEF)
set placed    $::env(PLACED_DEF)
set flow_dir  [file normalize [file join [file dirname [info script]] ../../flow]]
set platform  $::env(PLATFORM_DIR)
source $flow_dir/$level.cfg.tcl

set failures 0
set passes   0
proc check {condition text} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $text"
    incr passes
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Targets from the specification
set target_utilization 0.54
set target_channel     12.0
set target_keepout     30.0
set target_aspect      1.4
set target_chains      16
set target_layer       [dict get {gemv_part M6 gemv_engine M7} $level]
set target_supply      [dict get {gemv_part M6 gemv_engine M9} $level]

# Views
# The floorplan and the placed design are read into databases of their own.
proc load {def} {
  global platform config
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $config(macro_lefs) {
    odb::read_lef $db $macro
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
set block [load $floorplan]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
if {$level eq "gemv_part"} {
  check {abs($utilization - $target_utilization) <= 0.005} \
    [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  check {$config(utilization) == $target_utilization} "flow utilization setting $config(utilization)"
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
set block [load $placed]
set tech  [[$block getDataBase] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance placed ($unplaced unplaced)"

# Macros
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $blocks {
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
         [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
         [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} \
    "$name on the manufacturing grid inside the die"
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    # Pins of these memories lie on the left edge in M4 and are reached
    # only along M4, so the edge must stay vertical.
    set orient [$inst getOrient]
    check {$orient in {R0 MY MX R180}} "$name orientation $orient keeps its pin edge upright"
    set pin_edge [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
    set facing [expr {$orient in {R0 MX} ? -1 : 1}]
    set blocked 0
    foreach other $blocks {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
        continue
      }
      set gap [expr {$facing < 0 ? $pin_edge - [$obox xMax] : [$obox xMin] - $pin_edge}]
      if {$gap >= 0 && $gap < 4 * $dbu} {
        set blocked 1
      }
    }
    check {!$blocked} "$name pin edge faces logic, no block within 4 um"
  }
  foreach other $blocks {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set obox [$other getBBox]
      set inside [expr {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] &&
                        [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]}]
      check {!$inside} "$name clear of [$other getName]"
    }
  }
}

# Pins
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  return inside
}
proc check_side {patterns side {span {}}} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[pin_side $bterm] ne $side ||
            ($span ne {} && ($x < [lindex $span 0] || $x > [lindex $span 1]))} {
          lappend wrong $name
        }
      }
    }
  }
  check {$count > 0 && [llength $wrong] == 0} \
    "$count pins $patterns on the $side edge[expr {$span eq {} ? {} : { under their column}}] [lrange $wrong 0 3]"
}
set top_pin_layer 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# Layers
set max_level [[$tech findLayer $target_layer] getRoutingLevel]
set supply_level [[$tech findLayer $target_supply] getRoutingLevel]
check {$config(max_layer) eq $target_layer && [lindex [split $config(signal_layers) -] end] eq $target_layer} \
  "flow routes up to $config(max_layer) (target $target_layer)"
set signal_top 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set signal_top [expr {max($signal_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check {$signal_top <= $max_level} "signal pins at or below $target_layer"
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
check {$supply_top == $supply_level} "supply grid reaches $target_supply and no further"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Repair buffers and inverters may sit anywhere on a chain, so each step
# follows a net through them to the scan input, port or latch that it feeds.
proc reach {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && [string match *lockup* [$inst getName]]} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
set lengths {}
set on_chain [dict create]
for {set i 0} {$i < $target_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $i has a scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {1} {
    set found [reach $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        break
      }
      dict set on_chain [$flop getName] $i
      incr length
      set net [[$flop findITerm QN] getNet]
      continue
    }
    # The chain ends at its scan_out port in a partition, and at the
    # lockup latch into partition 0 at the top.
    if {[llength $flops] == 0} {
      if {$config(scan_end) eq "port"} {
        set ended [expr {[lsearch -exact $found [list port "scan_out\[$i\]"]] >= 0}]
      } else {
        set ended [expr {[llength [lsearch -all -index 0 $found latch]] == 1}]
      }
    }
    break
  }
  check {$length > 0 && $ended} "chain $i: $length flops, ends at its [expr {$config(scan_end) eq {port} ? {scan_out port} : {lockup latch}}]"
  lappend lengths $length
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  check {$longest - $shortest <= 1} "chains balanced, $shortest to $longest flops"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
check {$loose == 0} "every scan flop on a chain ($loose off)"

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------
if {$level eq "gemv_part"} {
  check_side {wt_* desc_*} bottom
  check_side {res_*} left
  check_side {bist_* scan_* clk rst_n test_mode} top
  foreach inst $blocks {
    check {[$inst getOrient] in {R0 MY}} "[$inst getName] orientation [$inst getOrient]"
  }
}

if {$level eq "gemv_engine"} {
  set parts {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq $config(partition)} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set parts $index [$inst getBBox]
      check {[$inst getOrient] eq "R0"} "[$inst getName] orientation [$inst getOrient]"
    }
  }
  check {[dict size $parts] == 4} "four partitions"
  if {[dict size $parts] == 4} {
    set p0 [dict get $parts 0]; set p1 [dict get $parts 1]
    set p2 [dict get $parts 2]; set p3 [dict get $parts 3]
    check {[$p1 yMin] > [$p0 yMin] && [$p2 xMin] > [$p0 xMin] && [$p3 xMin] > [$p1 xMin] && [$p3 yMin] > [$p2 yMin]} \
      "2x2 array: p0 south-west, p1 north-west, p2 south-east, p3 north-east"
    foreach {a b} [list $p0 $p2 $p1 $p3] {
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      check {$gap > 0 && $gap <= $target_channel} [format "channel between columns %.3f um" $gap]
    }
    foreach {a b} [list $p0 $p1 $p2 $p3] {
      set gap [um [expr {[$b yMin] - [$a yMax]}]]
      check {$gap > 0 && $gap <= $target_channel} [format "channel between rows %.3f um" $gap]
    }
    check_side {w0_*} bottom [list [$p0 xMin] [$p0 xMax]]
    check_side {w1_*} bottom [list [$p2 xMin] [$p2 xMax]]
  }
  check_side {vec_* res_*} left
  check_side {ahb_* scan_* test_* core_clk fabric_clk core_rst_n fabric_rst_n} top
  set aspect [expr {[$die dx] / double([$die dy])}]
  check {abs($aspect - $target_aspect) <= 0.05} [format "die aspect %.2f (target %.1f)" $aspect $target_aspect]

  # Keep-out
  set keep {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - $target_keepout) < 0.01 && abs([um [$box getDY]] - $target_keepout) < 0.01} {
      set keep $box
    }
  }
  check {$keep ne {}} "30 x 30 um placement blockage present"
  if {$keep ne {}} {
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keep xMin] && [$box yMin] <= [$keep yMin] && [$box xMax] >= [$keep xMax] && [$box yMax] >= [$keep yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      check {$layer in $covered} "keep-out closed to $layer"
    }
    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
        lappend intruders [$inst getName]
      }
    }
    check {[llength $intruders] == 0} "no cell in the keep-out [lrange $intruders 0 3]"
    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
              set via [$box getTechVia]
              set layer [expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}]
            }
          } else {
            set layer [$box getTechLayer]
          }
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
            continue
          }
          if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr shapes
          }
        }
      }
    }
    check {$shapes == 0} "no M1-M6 supply shape in the keep-out ($shapes)"
    set keep_cx [expr {([$keep xMin] + [$keep xMax]) / 2.0}]
    set die_cx  [expr {([$die xMin] + [$die xMax]) / 2.0}]
    check {abs($keep_cx - $die_cx) > [$keep getDX] / 2 && [$keep yMax] < [$p0 yMin]} \
      "keep-out off centre, between the south pins and the partitions"
  }
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
