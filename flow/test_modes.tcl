# ============================================================================
# test_modes.tcl : shift and capture timed beside func
# ============================================================================
# In shift and capture the core and fabric logic of the top share test_clk0,
# and the scan paths are live, so both modes hold hold paths that func never
# shows. From the tree on, the top times every mode at every loaded corner
# in one session, and each repair sees them all. Each mode gets its scenes
# before its constraints, which place the port delays at the mean clock
# arrival of that mode's own tree.
foreach mode $config(test_modes) {
  set_mode $mode
  foreach view_corner $corners {
    define_scene ${mode}_$view_corner -mode $mode -liberty [dict get $corner_libs $view_corner]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $::env(SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_max_fanout $config(max_fanout) [current_design]
}
if {[llength $config(test_modes)] > 0} {
  unset ::env(SIGNOFF_MODE)
  set_mode func
}
