# ============================================================================
# macro_vias.tcl : supply vias clear of the memories' signal pins
# ============================================================================
# The memories' supply pins are M4 bars that end 24 nm from the column of
# signal pins on one edge, at the same heights as some of those pins. A
# grid via that lands on a bar end, under a strap that passes close to that
# edge, brings its M4 enclosure within the M4 end-to-end spacing (M4.S.2,
# 40 nm) of the wire that the router draws out of the pin next to it. The
# sign-off deck found 18 such pairs in the routed top, inside the
# partitions' flipped banks, 36 nm apart.
#
# remove_pin_edge_vias removes each M4 to M5 supply via whose extent comes
# within that spacing, plus a margin, of a memory's signal pin column. Each
# bar keeps the vias of the other straps that cross it, and the grid check
# that follows in the grid scripts still requires every bar to be reached.

proc remove_pin_edge_vias {masters {space 0.040} {margin 0.010}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round(($space + $margin) * $dbu)}]

  # The signal pin column of each memory, as one box
  set columns {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set x0 {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq ""} {
      error "remove_pin_edge_vias: [$inst getName] has no signal pins"
    }
    lappend columns [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  if {[llength $columns] == 0} {
    error "remove_pin_edge_vias: no instance of {$masters}"
  }

  # M4 to M5 vias of the supply nets near a column
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach column $columns {
          lassign $column - x0 y0 x1 y1
          if {[$sbox xMax] > $x0 - $reach && [$sbox xMin] < $x1 + $reach
              && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "remove_pin_edge_vias: $removed M4 to M5 supply vias removed near the signal pins of [llength $columns] memories"
}
