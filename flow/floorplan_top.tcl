# ============================================================================
# floorplan_top.tcl : top die, partitions, memories, keep-out, pins, grid
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Blocks by kind
set parts {}
set vectors {}
set indexes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob -- [$master getName] \
    $config(partition) { lappend parts [$inst getName] } \
    fakeram_256x128    { lappend vectors [$inst getName] } \
    fakeram7_256x32    { lappend indexes [$inst getName] } \
    default            { error "unexpected block [$inst getName]" }
}
set parts   [lsort -dictionary $parts]
set vectors [lsort -dictionary $vectors]
if {[llength $parts] != 4 || [llength $vectors] != 2 || [llength $indexes] != 1} {
  error "expected 4 partitions, 2 vector buffers and 1 index memory"
}
set part_master   [$db findMaster $config(partition)]
set part_w        [microns [$part_master getWidth]]
set part_h        [microns [$part_master getHeight]]
set vector_master [$db findMaster fakeram_256x128]
set vector_w      [microns [$vector_master getWidth]]
set vector_h      [microns [$vector_master getHeight]]
set index_master  [$db findMaster fakeram7_256x32]
set index_w       [microns [$index_master getWidth]]
set index_h       [microns [$index_master getHeight]]

# Die
# The vector buffers keep their pins on a vertical edge, because M4 pins
# on a turned macro have no access point. They stand upright as a
# back-to-back pair at the south-west corner, which sets the west column;
# the south strip then takes the height that gives the die its aspect.
set grid_x  $config(grid_x)
set grid_y  $config(grid_y)
set channel $config(channel)
set halo    $config(macro_halo)
set column_w [snap [expr {$config(vector_west_gap) + 2 * $vector_w + $config(vector_east_gap)}] $grid_x]
set die_w    [snap [expr {$column_w + 2 * $part_w + $channel + $config(east_margin)}] $grid_x]
set south_h  [snap [expr {$die_w / $config(aspect) - 2 * $part_h - $channel - $config(north_strip)}] $grid_y]
set south_min [expr {max($config(keepout_size), $index_h) + 4 * $halo}]
if {$south_h < $south_min} {
  set south_h [snap $south_min $grid_y]
}
set die_h    [snap [expr {$south_h + 2 * $part_h + $channel + $config(north_strip)}] $config(row_height)]
puts [format "die %.3f x %.3f um (aspect %.2f): west column %.2f, south strip %.2f, north strip %.2f, channels %.2f" \
  $die_w $die_h [expr {$die_w / $die_h}] $column_w $south_h \
  [expr {$die_h - $south_h - 2 * $part_h - $channel}] $channel]

# The core sits inside the die, so that edge pins and the outer rails and
# blocks keep their spacing from the die edge. The margins are whole steps
# of the block grid, so blocks placed on that grid stay on their tracks.
set margin_x $config(die_margin_x)
set margin_y $config(die_margin_y)
initialize_floorplan -die_area [list 0 0 [expr {$die_w + 2 * $margin_x}] [expr {$die_h + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$die_w + $margin_x}] [expr {$die_h + $margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions
# Partition p sits at column p / 2 and row p % 2: p0 south-west, p1
# north-west, p2 south-east, p3 north-east. The second column and row
# start one channel past the first, snapped down to the track grid so
# that no channel grows past its width.
set column_x [list [expr {$column_w + $margin_x}] [expr {floor(($column_w + $part_w + $channel) / $grid_x) * $grid_x + $margin_x}]]
set row_y    [list [expr {$south_h + $margin_y}] [expr {floor(($south_h + $part_h + $channel) / $grid_y) * $grid_y + $margin_y}]]
foreach name $parts {
  regexp {(\d+)$} $name -> index
  set x [lindex $column_x [expr {$index / 2}]]
  set y [lindex $row_y [expr {$index % 2}]]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "partition %s at %.3f %.3f R0" $name $x $y]
}
set channel_x [expr {[lindex $column_x 1] - [lindex $column_x 0] - $part_w}]
set channel_y [expr {[lindex $row_y 1] - [lindex $row_y 0] - $part_h}]
puts [format "channels %.3f um between columns, %.3f um between rows" $channel_x $channel_y]

# Memories
# Buffer 0 faces the vector port on the west edge, buffer 1 faces the
# walkers, and the index memory stands east of the pair facing the strip.
# The pair stands back to back with a gap that keeps one buffer's supply
# pins clear of the other's obstruction.
set vector_y [expr {[snap $halo $grid_y] + $margin_y}]
set x [expr {[snap $config(vector_west_gap) $grid_x] + $margin_x}]
foreach name $vectors orient {R0 MY} {
  place_macro -macro_name $name -location [list $x $vector_y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "vector buffer %s at %.3f %.3f %s" $name $x $vector_y $orient]
  set x [expr {[snap [expr {$x + $vector_w}] $config(site_width)] + $config(vector_pair_gap)}]
}
set index_x [expr {[snap [expr {$column_w + $halo}] $grid_x] + $margin_x}]
set index_name [lindex $indexes 0]
place_macro -macro_name $index_name -location [list $index_x $vector_y] -orientation MY -exact
[$block findInst $index_name] setPlacementStatus FIRM
puts [format "index memory %s at %.3f %.3f MY" $index_name $index_x $vector_y]

# Keep-out
# The droop monitor's 30 um square sits under the east half of
# partition 0, off the die's centre line, midway up the south strip.
set size $config(keepout_size)
set keep_x [snap [expr {[lindex $column_x 0] + 0.75 * $part_w - $size / 2}] $grid_x]
set keep_y [expr {[snap [expr {($south_h - $size) / 2}] $grid_y] + $margin_y}]
set keep [list $keep_x $keep_y [expr {$keep_x + $size}] [expr {$keep_y + $size}]]
set keep_dbu {}
foreach value $keep {
  lappend keep_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keep_dbu
foreach layer $config(keepout_layers) {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keep_dbu
}
puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$keep]

# Rows and taps
# Rows crossing or touching the keep-out are split around it, so that no
# rail is drawn in it and none is left cut off at its edge.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keep_dbu 1] || [$box yMin] > [lindex $keep_dbu 3]} {
    continue
  }
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set site_dbu [$site getWidth]
  set left  [expr {([lindex $keep_dbu 0] - [$box xMin]) / $site_dbu}]
  set right_x [expr {[$box xMin] + int(ceil(([lindex $keep_dbu 2] - [$box xMin]) / double($site_dbu))) * $site_dbu}]
  set right [expr {([$box xMax] - $right_x) / $site_dbu}]
  set x0 [$box xMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $site_dbu
  odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $site_dbu
}
tapcell -distance $config(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Short rows beside blocks can be left without any tap; each such row
# gets one at its middle.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {$tapped || [$box dx] < 3 * [$tap_master getWidth]} {
    continue
  }
  set site_dbu [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site_dbu) * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_master "TAP_short_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
puts "taps added in short rows: $added"

# Pins
# Each weight port enters under the partition column that it feeds.
set west_span  [format "bottom:%.3f-%.3f" [lindex $column_x 0] [expr {[lindex $column_x 0] + $part_w}]]
set east_span  [format "bottom:%.3f-%.3f" [lindex $column_x 1] [expr {[lindex $column_x 1] + $part_w}]]
set_io_pin_constraint -pin_names [get_ports $config(pins_south_west)] -region $west_span
set_io_pin_constraint -pin_names [get_ports $config(pins_south_east)] -region $east_span
set_io_pin_constraint -pin_names [get_ports $config(pins_west)] -region [format "left:0-%.3f" [expr {$south_h + $part_h + $margin_y}]]
set_io_pin_constraint -pin_names [get_ports $config(pins_north)] -region top:*
place_pins -hor_layers $config(pin_layer_h) -ver_layers $config(pin_layer_v) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Power grid
source [file join [file dirname [info script]] grid_top.tcl]
source [file join [file dirname [info script]] bump_sources.tcl]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
