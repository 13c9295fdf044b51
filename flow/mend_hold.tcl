# ============================================================================
# mend_hold.tcl : delay cells at the ends that hold repair left
# ============================================================================
# repair_timing can stop with a few ends still short of hold (RSZ-0064),
# such as the first scan flop behind a scan_in port, where the input's
# reference register and the flop sit at opposite ends of the tree. Each
# such end gets a delay cell at its pin, in rounds, as long as the end has
# setup slack for it in every scene.
proc mend_hold {cell rounds estimate} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    set mended 0
    dict for {name slack} $ends {
      set setup [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < 100} {
        puts [format "mend_hold: %s misses hold by %.1f ps but has no setup slack to spare" $name [expr {-$slack}]]
        continue
      }
      insert_buffer -load_pins [list $name] -buffer_cell $cell \
        -buffer_name mend_hold_$added -net_name mend_hold_net_$added
      incr added
      incr mended
    }
    puts "mend_hold: round $round, [dict size $ends] ends short of hold, $mended mended"
    if {$mended == 0} {
      break
    }
    detailed_placement
    {*}$estimate
  }
  return $added
}
