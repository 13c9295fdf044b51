# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================
set platform $::env(PLATFORM_DIR)
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(DEF)

# The picture is drawn without display settings, so the supply wires are
# taken out of this scratch copy to let the cells show, except on the
# floorplan, where the grid is the point.
if {![string match *1_floorplan* $::env(DEF)]} {
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
