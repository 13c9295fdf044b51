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
# column, so every pad must cover one M9 strap of each net. A VDD strap runs
# just west of each column's center line and a VSS strap just east of it,
# both under the 16 um pad. M8 and M7 cross the whole die, over the
# partitions too, which have nothing above M6. M7 is the partitions' only
# path up, so its straps stand twice as dense as the top logic alone needs.
set pad_width  $config(bump_pad)
set m9_width   6.5
set m9_gap     3.0
set core_x     [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set vdd_offset [expr {$config(bump_offset) - ($m9_gap + $m9_width) / 2.0 - $core_x}]
set vss_offset [expr {$config(bump_offset) + ($m9_gap + $m9_width) / 2.0 - $core_x}]
if {$m9_gap + 2 * $m9_width > $pad_width || $vdd_offset < $m9_width / 2.0} {
  error "M9 straps of $m9_width um do not fit under a $pad_width um pad inside the core"
}

# The offsets place strap centers. Straps of the two nets 2 um apart were
# dropped by pdngen without a message, so the gap is 3 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $config(bump_pitch) -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $config(bump_pitch) -offset $vss_offset -nets VSS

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

# Every supply shape, tap and block pin must reach the pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
