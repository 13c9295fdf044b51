# ============================================================================
# test_modes.tcl : shift and capture timed beside func
# ============================================================================
# In shift and capture the core and fabric logic of the top share test_clk0,
# and the scan paths are live, so both modes hold hold paths that func never
# shows. From the tree on, the top times every mode at every loaded corner
# in one session, and each repair sees them all.

# Scenes of each test mode, one for each loaded corner. They come before
# the parasitics, so that an estimate or extraction reaches them too.
proc define_test_scenes {} {
  global config corners corner_libs
  foreach mode $config(test_modes) {
    set_mode $mode
    foreach view_corner $corners {
      define_scene ${mode}_$view_corner -mode $mode -liberty [dict get $corner_libs $view_corner]
    }
  }
  if {[llength $config(test_modes)] > 0} {
    set_mode func
  }
}

# Constraints of every mode, read again once the parasitics are in, so that
# each mode's port delays stand at the mean clock arrival of its own tree
proc read_modes {} {
  global config
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_fanout $config(max_fanout) [current_design]
  foreach mode $config(test_modes) {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC)
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_max_fanout $config(max_fanout) [current_design]
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
  set_mode func
}
