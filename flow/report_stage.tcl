# ============================================================================
# report_stage.tcl : slack by corner, skew and limits after a stage
# ============================================================================

# One summary line a corner and check, then the worst paths of each
proc report_stage {stage} {
  global results
  set file $results/$stage.timing.rpt
  set summary {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend summary [format "%-8s %-6s %-6s wns %9.1f ps  tns %11.1f ps" \
        $stage $name $check [expr {min($worst, 0.0)}] $total]
      lappend summary [format "%-8s %-6s %-6s worst slack %9.1f ps" $stage $name $check $worst]
    }
  }
  foreach line $summary {
    puts $line
  }

  set out [open $file w]
  puts $out [join $summary "\n"]
  close $out
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 3 \
      -fields {fanout cap slew} -digits 1 >> $file
    report_checks -scenes $name -path_delay min -group_path_count 3 \
      -fields {fanout cap slew} -digits 1 >> $file
  }
  report_clock_skew -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
