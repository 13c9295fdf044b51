# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================
# A late functional fix after the base layers are made goes in metal only,
# so each level carries clusters of unused cells for it. The clusters follow
# the registers: the level's standard-cell area is cut into square bins of
# config(spare_pitch); each bin that holds registers of the level (a
# partition's registers are not the top's) gets one cluster, at the register
# nearest to the centroid of the bin's registers. A cluster thus stands
# where the logic stands (in the top's strips and channels, never over a
# partition) and every register lies within the bin's diagonal of one; the
# routed layout's figure is reported by tests/spares.
#
# A cluster holds what a fix of a few gates and a register or two needs,
# taken from the cells that the design itself uses (the kit has no 2:1 mux):
# NAND2 x2, NOR2 x2, INV x2, BUF, AOI21, OAI21, XOR2, two flops of the
# design's own kind (no reset, as every register here) and a tie-low and a
# tie-high cell. Every input is tied low by the cluster's tie-low cell; every
# output is open. The tie-high cell is itself spare, a constant one for a fix.
#
# The spare flops hang on the clock tree. A fix that uses one then needs no
# new clock wiring, which a metal-only change could not balance, and the
# tree is built and timed with them from the start. The cost is the clock
# pin load of two flops a cluster. Each takes the ungated clock of the
# register that anchors its cluster (a clock gate's output is traced back
# to the gate's input), so it is never stopped by a gate that a fix may not
# want, and it belongs to that register's clock domain.
#
# Names: spare_cNN_KIND_K for cells, spare_cNN_lo for the tie net. No spare
# is in a scan chain (the chains are stitched before this step), and every
# spare is fixed in place and marked dont_touch, so that no repair resizes,
# moves or removes it. The flops are marked once the tree stands, since the
# tree builder connects their clock pins.

# Kinds of one cluster: kind, master, count
proc spare_kinds {} {
  return {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    xor2  XOR2x2_ASAP7_75t_R  1
    dff   DFFHQNx1_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
  }
}

# Registers of the level: flops and latches placed in it (not inside a
# hardened partition, whose cells this database does not hold)
proc spare_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DHL|DLL)} $master] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# The instance of a list nearest to a point
proc spare_nearest {insts x0 y0} {
  set found ""
  set best 0
  foreach inst $insts {
    lassign [spare_centre $inst] x y
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$found eq "" || $distance < $best} {
      set found $inst
      set best $distance
    }
  }
  return $found
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The ungated clock net of a register: through clock gates to their input
proc spare_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

proc insert_spares {} {
  global config
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDefUnits]
  set pitch [expr {round($config(spare_pitch) * $units)}]
  set core [$block getCoreArea]

  # Bins of registers
  set bins [dict create]
  set all_flops {}
  foreach inst [spare_registers $block] {
    if {![regexp {^(DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend all_flops $inst
    }
    lassign [spare_centre $inst] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend bins $key $inst
  }
  if {[dict size $bins] == 0} {
    error "spares: the level has no registers"
  }

  set cluster 0
  set cells 0
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [spare_centre $inst] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    # A lockup latch runs on a partition's clock, so a cluster anchored on
    # one hung its spare flops on that partition's branch, where the level
    # balance cannot shorten them (run 23: 21.5 ps after partition 1's
    # registers on test_clk1). Flops anchor first; a bin of latches alone
    # stands at its nearest latch and takes the clock of the level's flop
    # nearest to that.
    set candidates [lmap inst $members {expr {[regexp {^(DHL|DLL)} [[$inst getMaster] getName]] ? [continue] : $inst}}]
    if {[llength $candidates] == 0} {
      set candidates $members
    }
    set anchor [spare_nearest $candidates $cx $cy]
    lassign [spare_centre $anchor] ax ay
    set clock_anchor $anchor
    if {[regexp {^(DHL|DLL)} [[$anchor getMaster] getName]]} {
      set clock_anchor [spare_nearest $all_flops $ax $ay]
    }
    set clock [spare_clock_net $clock_anchor]
    if {$clock eq "NULL"} {
      error "spares: anchor [$anchor getName] has no clock net"
    }

    set name [format spare_c%02d $cluster]
    set tie_net [odb::dbNet_create $block ${name}_lo]
    set inputs {}
    set insts {}
    foreach {kind master_name count} [spare_kinds] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
        $inst setLocation [expr {$ax - [$master getWidth] / 2}] [expr {$ay - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr cells
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          } elseif {$kind eq "dff" && [$mterm getName] eq "CLK"} {
            $iterm connect $clock
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
      }
    }
    puts [format "spare cluster %s: %d cells at (%.2f, %.2f) um, anchored on %s, %d registers in its bin, clock %s of %s" \
      $name [llength $insts] [expr {double($ax) / $units}] [expr {double($ay) / $units}] \
      [$anchor getName] [llength $members] [$clock getName] [$clock_anchor getName]]
    incr cluster
  }
  puts "spares: $cluster clusters, $cells cells, pitch $config(spare_pitch) um"
  protect_spares gates
}

# Marks spares dont_touch: the gates and ties with their nets at once, the
# flops once the tree stands (what = gates or flops)
proc protect_spares {what} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    set flop [string match *_dff_* [$inst getName]]
    if {($what eq "flops") != $flop} {
      continue
    }
    $inst setDoNotTouch 1
    incr count
  }
  if {$what eq "gates"} {
    foreach net [$block getNets] {
      if {[string match spare_c*_lo [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  puts "spares: $count $what marked dont_touch"
}

# Fixes spares in place once legalised
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count fixed in place"
}
