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

# The SDC counts each port delay from one register that it picks near the
# clock's mean arrival (-reference_pin). In the flat view that pick moves the
# port paths by a few ps, so the port delays are held back here and set once
# the clocks are propagated, from the mean arrival of the top's own registers.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} [format {lappend ::port_delays %s $args} $command]
}
cd $root
source constraints/gemv_engine.sdc
cd $out
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename flat_$command $command
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Mean clock arrival
# Each register's latency is the sign-off helper's own: the midpoint of the
# early and late arrival of its active edge at this corner, clock gates and
# dividers left out. The mean counts only the top's registers outside the
# memories, which are the registers that the top's sign-off counts.
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "the port delay helper has no latency measure"
}
set memories [lmap cell [get_lib_cells */*] {
  if {![get_property $cell is_memory]} continue
  get_name $cell
}]
set means {}
set counts {}
set inside {}
dict for {clock pins} [::clock_arrival::latencies $memories] {
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "$clock has [dict size $corners] corners at [get_full_name $pin], one expected"
    }
    if {[lindex [split [get_full_name $pin] /] 0] in $parts} {
      dict incr inside $clock
      continue
    }
    set sum [expr {$sum + [lindex $corners 1]}]
    incr count
  }
  dict set counts $clock $count
  if {$count} {
    dict set means $clock [sta::time_sta_ui [expr {$sum / $count}]]
  }
}
foreach clock [lsort [dict keys $counts]] {
  set mean [expr {[dict exists $means $clock] ? [format %.3f [dict get $means $clock]] : "none"}]
  puts [format "mean arrival of %s %s ps over %d top registers" $clock $mean [dict get $counts $clock]]
}

# Port delays
# A clock that reaches registers only inside the partitions has no mean at
# the top, where the helper gives its port delays from the clock edge. Such
# a delay is set from the clock edge here as well.
set rewritten 0
set from_edge 0
foreach {command words} $port_delays {
  set clock ""
  set reference ""
  set flags {}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -exact -- $word {
      -clock         { set clock [lindex $words [incr i]] }
      -reference_pin { set reference [lindex $words [incr i]] }
      -max - -min - -rise - -fall - -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "unparsed $command option $word"
        }
        lappend positional $word
      }
    }
  }
  lassign $positional value ports
  if {[llength $positional] != 2 || ![string is double -strict $value]} {
    error "unparsed $command with [llength $positional] arguments besides its options"
  }
  if {$reference ne ""} {
    if {$clock eq ""} {
      error "$command has a reference pin without a clock"
    }
    set clock [get_name [get_clocks $clock]]
    set pin [get_full_name [sta::get_port_pin_error reference_pin $reference]]
    if {[dict exists $means $clock]} {
      set shift [dict get $means $clock]
    } elseif {[dict exists $inside $clock] && [lindex [split $pin /] 0] in $parts} {
      set shift 0.0
      incr from_edge
    } else {
      error "$command counts from $pin, but $clock clocks no register at the top"
    }
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    incr rewritten
  }
  if {$clock ne ""} {
    lappend flags -clock $clock
  }
  $command {*}$flags $value $ports
}
puts "$rewritten port delays rewritten from a reference pin, $from_edge of them to the clock edge"
if {$mode eq "func" && $rewritten == 0} {
  error "no port delay of func had a reference pin to rewrite"
}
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
