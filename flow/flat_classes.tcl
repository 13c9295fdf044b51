# ============================================================================
# flat_classes.tcl : flat setup endpoints grouped by level and boundary
# ============================================================================
# Runs one session of the flat timing check (tests/flat_timing, with its
# environment) and then groups every setup endpoint below CLASS_SLACK_PS
# (ns, default 0) by where the path starts and ends: inside a partition,
# across the boundary either way, or in the top. Writes CLASS_OUT.
source $::env(FLAT_ROOT)/tests/flat_timing/flat_timing.tcl

set threshold [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) / 1000.0 : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $threshold]

proc side {name} {
  if {[regexp {^u_part\d/} $name]} {
    return partition
  }
  if {[regexp {^[a-z_0-9]+(\[\d+\])?$} $name]} {
    return port
  }
  return top
}

set counts [dict create]
set worst  [dict create]
set sample [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set from  [get_full_name [get_property $end startpoint]]
  set to    [get_full_name [get_property $end endpoint]]
  set class "[side $from] to [side $to]"
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst  $class $slack
    dict set sample $class "$from -> $to"
  }
}
set out [open $::env(CLASS_OUT) w]
puts $out [format "# flat engine, %s, %s corner, endpoints below %.3f ns" $mode $::env(FLAT_CORNER) $threshold]
puts $out [format "%-26s %8s %10s  %s" class endpoints worst_ns "worst path"]
foreach class [lsort [dict keys $counts]] {
  puts $out [format "%-26s %8d %10.3f  %s" $class [dict get $counts $class] \
    [dict get $worst $class] [dict get $sample $class]]
}
puts $out [format "%-26s %8d" total [llength $ends]]
close $out
puts "FLAT CLASSES written to $::env(CLASS_OUT): [llength $ends] endpoints"
