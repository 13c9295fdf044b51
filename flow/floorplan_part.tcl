# ============================================================================
# floorplan_part.tcl : partition core, banks, taps, pins and grid
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# Core size from the netlist
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cell_area  0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 4} {
  error "expected 4 weight banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# The banks stand in one row across the core, so the height is the bank
# height plus a routing strip above and below for the weight and result
# buses that pass the bank row.
set core_area [expr {($cell_area + $macro_area) / $config(utilization)}]
set row_h     $config(row_height)
set site_w    $config(site_width)
set core_h [expr {ceil(($bank_height + 2 * $config(routing_strip)) / $row_h) * $row_h}]
set core_w [expr {ceil($core_area / $core_h / $site_w) * $site_w}]

# A grade that drops into an earlier one's place keeps that outline: its
# width is then fixed, and the start utilization follows the netlist.
if {[info exists config(core_width)]} {
  set core_w $config(core_width)
}
puts [format "core %.3f x %.3f um: cells %.1f um2, banks %.1f um2, start utilization %.1f%%" \
  $core_w $core_h $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

set margin_x 0.54
set margin_y 0.54
initialize_floorplan -die_area [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_w + $margin_x}] [expr {$core_h + $margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Banks
# Two back-to-back pairs split the core into west, centre and east logic,
# so every pin edge faces logic: bank 0 west, banks 1 and 2 the centre,
# bank 3 east. Each read row then takes its two banks from one half.
set bank_names {}
foreach inst $banks {
  lappend bank_names [$inst getName]
}
set banks {}
foreach name [lsort -dictionary $bank_names] {
  lappend banks [$block findInst $name]
}
set logic_w  [expr {$core_w - 4 * $bank_width}]
set west_w   [expr {floor($logic_w / 4.0 / $site_w) * $site_w}]
set centre_w [expr {floor($logic_w / 2.0 / $site_w) * $site_w}]
set grid_y   $config(macro_grid_y)
set bank_y   [expr {round(($core_h - $bank_height) / 2.0 / $grid_y) * $grid_y + $margin_y}]
set gaps     [list [expr {$west_w + $margin_x}] 0.216 [expr {$centre_w - 0.432}] 0.216]
set bank_orient {R0 MY R0 MY}
set x 0.0
foreach inst $banks gap $gaps orient $bank_orient {
  set x [expr {ceil(($x + $gap) / $site_w) * $site_w}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "bank %s at %.3f %.3f %s" [$inst getName] $x $bank_y $orient]
  set x [expr {$x + $bank_width}]
}

# Hold buffer room at the pins
# Each bank input takes up to five hold buffers; the logic beside each
# pin edge (the centre is shared by two banks) must hold them at the
# placement density.
set buffer_area [expr {[[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth] * $row_h / $dbu}]
set bank_inputs 0
foreach term [$bank_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
    incr bank_inputs
  }
}
set hold_w [expr {$config(hold_buffers) * $bank_inputs * $buffer_area / $config(place_density) / $bank_height}]
set pin_room [expr {min($west_w, $centre_w / 2.0)}]
puts [format "hold buffers: %d inputs a bank need %.1f um beside the pins, %.1f um given" \
  $bank_inputs $hold_w $pin_room]
if {$hold_w > $pin_room} {
  error "no room for hold buffers beside the bank pins"
}

# Rows and taps
tapcell -distance $config(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $config(macro_halo) -halo_width_y $config(macro_halo)

# Pins
set_io_pin_constraint -pin_names [get_ports $config(pins_south)] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $config(pins_west)] -region left:*
set_io_pin_constraint -pin_names [get_ports $config(pins_north)] -region top:*
place_pins -hor_layers $config(pin_layer_h) -ver_layers $config(pin_layer_v) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Power grid
source [file join [file dirname [info script]] grid_part.tcl]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
