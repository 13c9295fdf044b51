# ============================================================================
# grid_top.tcl : top supply grid, M1 to M9 with bump mesh
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The bumps sit on the bump pitch, the first row and column half a pitch in
# from the die's lower-left corner, VDD and VSS alternating along each
# column, so every pad must cover M9 straps of each net. M9 straps are at
# most 2.0 um wide (M9.W.5) and straps of 1 um edges or longer stand at
# least 1.0 um apart (M9.S.8), so each net has two straps of 2.0 um, 1.2 um
# apart, under each pad: VDD in the pad's west part and VSS in its east
# part, 5.6 um apart. M8 and M7 cross the whole die, over the partitions
# too, which have nothing above M6. M7 is the partitions' only path up, so
# its straps stand twice as dense as the top logic alone needs.
set pad_width  $config(bump_pad)
set m9_width   2.0
set m9_space   1.2
set m9_count   2
set core_x     [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m9_offsets [dict create VDD {} VSS {}]
for {set i 0} {$i < $m9_count} {incr i} {
  set from_edge [expr {$pad_width / 2.0 - $m9_width / 2.0 - $i * ($m9_width + $m9_space)}]
  dict lappend m9_offsets VDD [expr {$config(bump_offset) - $from_edge - $core_x}]
  dict lappend m9_offsets VSS [expr {$config(bump_offset) + $from_edge - $core_x}]
}
set net_gap [expr {$pad_width - 2 * ($m9_count * $m9_width + ($m9_count - 1) * $m9_space)}]
if {$net_gap < 3.0 || [lindex [dict get $m9_offsets VDD] 0] < $m9_width / 2.0} {
  error "M9 straps of $m9_width um do not fit under a $pad_width um pad inside the core"
}

# The offsets place strap centers. Straps of the two nets 2 um apart were
# dropped by pdngen without a message, so the nets stand at least 3 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
# A net's straps under one pad come from one call: a second call on the
# same layer and net was dropped by pdngen without a message.
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $config(bump_pitch) \
    -offset [tcl::mathfunc::min {*}[dict get $m9_offsets $net]] -spacing $m9_space -nets [lrepeat $m9_count $net]
}

# Vias above M6 get an explicit cut pitch, because pdngen's default
# arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# The top's M7 straps drop onto each partition's M6 strap pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $config(partition) -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# pdngen drops a strap that it finds too close to another without a
# message, so every M9 strap that the offsets ask for must be there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set found [lsort -unique -integer $found]
  set columns [expr {int(ceil(([[$block getDieArea] xMax] / double($dbu) - $config(bump_offset)) / $config(bump_pitch)))}]
  if {[llength $found] != $columns * $m9_count} {
    error "grid_top: [llength $found] M9 straps of $net, expected $m9_count in each of $columns bump columns"
  }
}

source [file join [file dirname [info script]] macro_vias.tcl]
remove_pin_edge_vias {fakeram_256x128 fakeram7_256x32}

# Every supply shape, tap and block pin must reach the pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
