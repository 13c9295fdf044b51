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

# Every supply shape, tap and block pin must reach the pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
