# ============================================================================
# flat_timing.tcl : one mode and corner of the flat engine
# ============================================================================
set mode    $::env(SIGNOFF_MODE)
set root    $::env(FLAT_ROOT)
set out     $::env(FLAT_OUT)
set parts   {u_part0 u_part1 u_part2 u_part3}

# Cells, memories and netlists
# Message 1212 is the kit's timing groups on output pins, which are unused.
suppress_msg 1212
foreach lib [split [string trim $::env(FLAT_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gemv_engine

# Parasitics
proc read_parasitics {} {
  foreach part $::parts {
    read_spef -path $part $::env(FLAT_PART_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}
read_parasitics

# Constraints
# The SDC takes its port delays from the clock arrivals, so the tree counts
# as built and the SPEF is read again once the loads are set.
set ::clock_tree_built 1

# At the top a partition's pins are leaf pins of a block, and here they are
# hierarchical, where the timer ends no path. An exception that ends on one
# is therefore given through it, which names the same paths. The call is
# made by eval, because the timer reads each caller's command as a list.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command flat_$command
  proc $command {args} [format {
    set at [lsearch -exact $args -to]
    if {$at >= 0 && ![catch {get_property [lindex $args $at+1 0] is_hierarchical} inner] && $inner} {
      lset args $at -through
    }
    eval [linsert $args 0 flat_%s]
  } $command]
}
cd $root
source constraints/gemv_engine.sdc
cd $out
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
set_cmd_units -time ns -capacitance fF

# Annotation
# A driver without parasitics fails the run when its net has a load. Nets
# across a partition edge are joined at the partition pin, where each side
# keeps its own SPEF, so the timer lists them as partly annotated. They are
# counted, not judged.
report_parasitic_annotation -report_unannotated > annotation.rpt
set channel [open annotation.rpt]
set lines [split [read $channel] \n]
close $channel
set unannotated [lsearch -all -regexp $lines {^Found \d+ (partially )?unannotated drivers}]
if {[llength $unannotated] != 2} {
  error "annotation.rpt holds no count of unannotated drivers"
}
lassign $unannotated whole partial
regexp {\d+} [lindex $lines $partial] joined
foreach name [lrange $lines $whole+1 $partial-1] {
  set name [string trim $name]
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {{} NULL} && [llength [set loads [get_pins -quiet -of_objects $net -filter "direction == input"]]]} {
    error "$name drives [llength $loads] pins without parasitics"
  }
}

# Worst slack
set setup [worst_slack -max]
set hold  [worst_slack -min]
foreach slack [list $setup $hold] {
  if {abs($slack) > 1e6} {
    error "no constrained path in mode $mode"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > hold.rpt
report_check_types -max_slew -max_capacitance -violators > electrical.rpt

# Lockup crossings
# In shift each of the 64 latches must be timed on both sides: from the
# last flop of the phase before into its D pin, and from its Q pin into the
# first flop of the next phase.
set crossings ""
if {$mode eq "shift"} {
  set latches [all_registers -level_sensitive]
  if {[llength $latches] != 64} {
    error "[llength $latches] lockup latches found, 64 expected"
  }
  set into [get_pins -of_objects $latches -filter "direction == input && is_clock == 0"]
  set from [get_pins -of_objects $latches -filter "direction == output"]
  foreach side {into from} {
    set key [expr {$side eq "into" ? "-to" : "-through"}]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay $key [set $side] -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst 1e30
      foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
      }
      if {[llength $ends] < 64} {
        error "only [llength $ends] timed paths $side the lockup latches ($delay), 64 expected"
      }
      dict set crossings ${side}_$delay $worst
      report_checks -path_delay $delay $key [set $side] -group_path_count 1 -format full_clock_expanded \
        -digits 3 > crossing_${side}_$delay.rpt
    }
  }
}

puts "$joined nets across partition edges are joined at the partition pins"
puts [format "FLAT %s %s setup %.3f hold %.3f %s" $mode $::env(FLAT_CORNER) $setup $hold \
  [join [lmap {key value} $crossings {format "%s %.3f" $key $value}]]]
