# ============================================================================
# setup.tcl : technology, libraries and netlist for every stage
# ============================================================================
set platform  $::env(PLATFORM_DIR)
set lef_dir   $platform/lef
set lib_dir   $platform/lib/NLDM
set level     $::env(LEVEL)
set results   $::env(RESULTS_DIR)

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] $level.cfg.tcl]

# Technology and cells
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $config(macro_lefs) {
  read_lef $macro
}

# Cell views
# One corner, slow unless a stage asks for another. CORNER=both loads the
# slow and the fast corner side by side, for the repairs after the tree.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {$corner eq "both" ? {slow fast} : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libs [dict create]
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set process [dict get {slow SS typical TT fast FF} $view_corner]
  set views {}
  foreach vt {RVT LVT SLVT} {
    lappend views $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend views $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend views $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend views $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend views $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend views {*}[dict get $config(macro_libs) $view_corner]
  foreach view $views {
    read_liberty {*}$scope $view
  }
  dict set corner_libs $view_corner $views
}

# Options of the timing repairs that only the layout tool has come from a
# hook (REPAIR_HOOK); without it the repairs run with their defaults.
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
