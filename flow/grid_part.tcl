# ============================================================================
# grid_part.tcl : partition supply grid, M1 to M6
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Every M6 strap is a block pin, so the top's M7 straps land on the
# partition wherever they cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# The banks' supply pins are M4 bars across the macro; the core's M5
# straps pass over them and drop vias onto each bar.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells [[[lindex $banks 0] getMaster] getName] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
source [file join [file dirname [info script]] macro_vias.tcl]
remove_pin_edge_vias [list [[[lindex $banks 0] getMaster] getName]]

# Rail ends beside the banks
# Where a strap of a rail's own net passes just beyond the rail's end, in
# the bank's halo, the grid drops no via on it, and the rail is fed only
# from its next strap, about 2.1 um in. Each such rail is drawn on under
# that strap and joined to it by a copy of the strap's own via stack, with
# the M3 fill that keeps the stack's M3 a plain rectangle. Release 1.2
# had its worst VSS drop on these ends beside bank 3 (0.296%), where the
# memory clock driver and a clock leaf share a rail.
set rail_reach 0.30
set dbu        [$block getDbUnitsPerMicron]
set reach      [expr {round($rail_reach * $dbu)}]
set rail_layer [[ord::get_db_tech] findLayer M2]
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set rails  {}
  set straps {}
  set stacks [dict create]
  set fills  [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL"} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          dict set stacks $x [[$via getBottomLayer] getName] $via
        }
      } elseif {[$sbox getWireShapeType] eq "DRCFILL" && [[$sbox getTechLayer] getName] eq "M3"} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        dict set fills $x [list [expr {[$sbox xMin] - $x}] [expr {[$sbox yMin] - $y}] \
          [expr {[$sbox xMax] - $x}] [expr {[$sbox yMax] - $y}]]
      } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN" && [[$sbox getTechLayer] getName] eq "M2"} {
        lappend rails [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$sbox getWireShapeType] eq "STRIPE" && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  set joined 0
  foreach rail $rails {
    lassign $rail swire x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set sx [expr {($sx0 + $sx1) / 2}]
      if {$y < $sy0 || $y > $sy1} {
        continue
      }
      if {$sx < $x0 && $sx >= $x0 - $reach} {
        set end_x [expr {$sx - ($sx1 - $sx0) / 2}]
        set box [list $end_x $y0 $x0 $y1]
      } elseif {$sx > $x1 && $sx <= $x1 + $reach} {
        set end_x [expr {$sx + ($sx1 - $sx0) / 2}]
        set box [list $x1 $y0 $end_x $y1]
      } else {
        continue
      }
      if {![dict exists $stacks $sx M2] || ![dict exists $stacks $sx M3] || ![dict exists $stacks $sx M4]
          || ![dict exists $fills $sx]} {
        error "rail end at ([expr {double($x0) / $dbu}], [expr {double($y) / $dbu}]): strap at [expr {double($sx) / $dbu}] has no via stack to copy"
      }
      odb::dbSBox_create $swire $rail_layer {*}$box FOLLOWPIN
      foreach bottom {M2 M3 M4} {
        odb::dbSBox_create $swire [dict get $stacks $sx $bottom] $sx $y STRIPE
      }
      lassign [dict get $fills $sx] fx0 fy0 fx1 fy1
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] \
        [expr {$sx + $fx0}] [expr {$y + $fy0}] [expr {$sx + $fx1}] [expr {$y + $fy1}] DRCFILL
      incr joined
    }
  }
  puts "rail ends: $joined $net_name rails joined to a strap beyond their end"
}

# Every supply shape, tap and block pin must reach the pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
