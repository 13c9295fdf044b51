# ============================================================================
# cross_skew.tcl : clock skew across the partition edges, one mode and corner
# ============================================================================
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(SKEW_CORNER)
set root    $::env(SKEW_ROOT)
set out     $::env(SKEW_OUT)
set parts   {u_part0 u_part1 u_part2 u_part3}

# Bounds
# The specification's table is the only source. Each row gives mode, kind of
# pin, hold bound and setup bound in ps. An override from the command line
# replaces one value and is reported.
set bounds {}
set channel [open $::env(SKEW_BOUNDS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(func|shift|capture)\s+(input|output|scan_in|scan_out)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> m kind hold setup]} {
    if {[dict exists $bounds $m $kind]} {
      error "two bounds for $m $kind in $::env(SKEW_BOUNDS)"
    }
    dict set bounds $m $kind hold $hold
    dict set bounds $m $kind setup $setup
  }
}
close $channel
foreach kind {input output scan_in scan_out} {
  if {![dict exists $bounds $mode $kind]} {
    error "no bound for $mode $kind in $::env(SKEW_BOUNDS)"
  }
}
foreach override [split [string trim $::env(SKEW_OVERRIDE)] ";"] {
  if {$override eq ""} {
    continue
  }
  if {![regexp {^\s*(func|shift|capture),(input|output|scan_in|scan_out),(hold|setup)=(-?\d+)\s*$} $override -> m kind check value]} {
    error "override '$override' is not MODE,PINS,hold|setup=PS"
  }
  if {$m eq $mode} {
    puts "override: $mode $kind $check bound [dict get $bounds $m $kind $check] -> $value ps"
    dict set bounds $m $kind $check $value
  }
}

# Cells, memories and netlists
# Message 1212 is the kit's timing groups on output pins, which are unused.
# Message 198 is each fill, tap and decap cell of the routed netlists, which
# have no timing view; the black boxes are checked below instead.
suppress_msg 1212 198
foreach lib [split [string trim $::env(SKEW_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(SKEW_PART_NETLIST)
read_verilog $::env(SKEW_TOP_NETLIST)
link_design gemv_engine

# Masters without a timing view
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict set masters [get_property $cell ref_name] 1
  }
}
set unknown [lmap master [dict keys $masters] {
  expr {[get_lib_cells -quiet */$master] eq "" ? $master : [continue]}
}]
set cells_without_view [lsearch -all -inline -not -regexp $unknown {^(FILLER|DECAP|TAPCELL)}]
if {[llength $cells_without_view]} {
  error "cells without a timing view: $cells_without_view"
}

# Parasitics
foreach part $parts {
  read_spef -path $part $::env(SKEW_PART_SPEF)
}
read_spef $::env(SKEW_TOP_SPEF)

# Constraints
# Message 1551 is the false path to the partitions' scan_in in func, which
# names hierarchical pins here. Exceptions do not move clock arrivals.
suppress_msg 1551
cd $root
source constraints/gemv_engine.sdc
cd $out
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF

# Annotation
# A driver without parasitics fails the session when its net has a load.
# Nets across a partition edge keep each side's SPEF, joined at the pin, and
# are listed as partly annotated, which is expected.
report_parasitic_annotation -report_unannotated > annotation.rpt
set channel [open annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set counts [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $counts] != 2} {
  error "annotation.rpt holds no count of unannotated drivers"
}
lassign $counts whole partial
foreach name [lrange $annotation $whole+1 $partial-1] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      error "$name drives [llength $loads] pins without parasitics"
    }
  }
}

# Insertion delay at one register
# A flop and the closing edge of a latch capture on the rising edge at the
# pin, and a latch launches on its opening edge. A value outside 0 to 2 ns
# means an inverted tree or a clock that the mode does not run, and stops
# the session.
set insertions {}
proc insertion {clock_pin role} {
  set key "[get_full_name $clock_pin] $role"
  if {[dict exists $::insertions $key]} {
    return [dict get $::insertions $key]
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $clock_pin] has [llength $clocks] clocks in mode $::mode"
  }
  set clock [lindex $clocks 0]
  set cell [get_property [get_cells -of_objects $clock_pin] ref_name]
  set transition rise
  if {$role eq "launch" && [string match DLL* $cell]} {
    set transition fall
  } elseif {[string match DHL* $cell]} {
    set transition [expr {$role eq "launch" ? "rise" : "fall"}]
  }
  set edge [lindex [$clock waveform] [expr {$transition eq "rise" ? 0 : 1}]]
  set edge [expr {$edge * 1e12}]
  set early [expr {[get_property $clock_pin arrival_min_$transition] - $edge}]
  set late  [expr {[get_property $clock_pin arrival_max_$transition] - $edge}]
  foreach value [list $early $late] {
    if {$value < 0 || $value > 2000} {
      error "[get_full_name $clock_pin] ($cell) has an insertion delay of $value ps on [get_name $clock]"
    }
  }
  dict set ::insertions $key [list $early $late]
  return [list $early $late]
}

# Registers on both sides of a partition pin
# The search starts on the leaf pins of the partition's net for the pin,
# because the timer follows no fan-in from a hierarchical pin. Launching
# registers lie on the driving level and capturing registers on the other.
# Ports and registers of the same level met on the way are left out. The
# result is the two lists of clock pins and the count of far-side pins met.
proc boundary_registers {part pin net} {
  set inside_pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  set input [expr {[get_property $pin direction] eq "input"}]
  set near [lmap p $inside_pins {expr {[get_property $p direction] eq ($input ? "input" : "output") ? $p : [continue]}}]
  if {![llength $near]} {
    error "[get_full_name $pin] has no leaf pin inside the partition"
  }
  set starts [get_fanin -to $near -startpoints_only -flat -trace_arcs all]
  set ends   [get_fanout -from $near -endpoints_only -flat -trace_arcs all]
  set reached 0
  set sides {}
  foreach role {launch capture} list [list $starts $ends] {
    set inside [expr {$role eq "launch" ? !$input : $input}]
    set clock_pins {}
    foreach end $list {
      if {[string match $part/* [get_full_name $end]] != $inside} {
        continue
      }
      incr reached [expr {$role eq "capture"}]
      if {[get_property $end is_port]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
      if {[llength $clock_pin] == 1} {
        lappend clock_pins $clock_pin
      }
    }
    lappend sides [lsort -unique $clock_pins]
  }
  return [concat $sides $reached]
}

# Port groups
# Each group is named with its partition ports, and the direction is that of
# the pin. rst_n, scan_en and test_mode are left out: the first is held in
# the test modes and the others are static in every mode.
set groups {
  weight_lane  {wt_valid wt_data*}
  descriptors  {desc_valid desc_mask* desc_x* desc_last}
  results      {res_valid res_data*}
  credits      {wt_credit desc_credit res_credit}
  bist         {bist_start bist_busy bist_done bist_fail*}
  scan         {scan_in* scan_out*}
}

# Insertion range of a list of clock pins, as early minimum and late maximum
proc spread {clock_pins role} {
  set early 1e9
  set late -1e9
  foreach clock_pin $clock_pins {
    lassign [insertion $clock_pin $role] pin_early pin_late
    set early [expr {min($early, $pin_early)}]
    set late  [expr {max($late, $pin_late)}]
  }
  return [list $early $late]
}

# Skew of every group and direction
# The skew of a pin pairs the registers of its own paths: for hold the
# latest capture against the earliest launch, for setup the earliest
# capture against the latest launch. A group keeps the worst pin.
set report [open skew.rpt w]
puts $report [format "%-12s %-4s %-8s %5s %6s %6s %8s %8s %6s %8s %8s %8s %8s" \
  Group Dir Part Pins Unused Launch Min Max Capture Min Max Hold Setup]
set failed 0
set lines 0
foreach {group patterns} $groups {
  foreach direction {in out} {
    set kind [expr {$direction eq "in" ? "input" : "output"}]
    if {$group eq "scan"} {
      set kind scan_$direction
    }
    set group_launch  {}
    set group_capture {}
    set worst_hold    -1e9
    set worst_setup   1e9
    set pin_count     0
    foreach part $parts {
      set pins {}
      set nets {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $part/$pattern -filter "direction == ${direction}put"]
        foreach net [get_nets -quiet $part/$pattern] {
          dict set nets [get_full_name $net] $net
        }
      }
      if {![llength $pins]} {
        continue
      }

      # scan_out of the last partition leaves on the top's own ports, whose
      # output delay counts from test_clk3, so no top register captures it.
      set to_ports [expr {$group eq "scan" && $direction eq "out" && $part eq "u_part3"}]
      set launch_pins  {}
      set capture_pins {}
      set unused 0
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $nets $name]} {
          error "no net $name inside the partition"
        }
        lassign [boundary_registers $part $pin [dict get $nets $name]] launch capture reached
        if {![llength $launch]} {
          error "$name: no launching register"
        }

        # An output that the top leaves unconnected (bist_busy) reaches
        # nothing and is counted apart.
        if {!$reached && $direction eq "out"} {
          incr unused
          continue
        }
        if {$to_ports} {
          lappend launch_pins {*}$launch
          continue
        }
        if {![llength $capture]} {
          error "$name: no capturing register"
        }
        lappend launch_pins {*}$launch
        lappend capture_pins {*}$capture
        incr pin_count
        lassign [spread $launch launch] launch_early launch_late
        lassign [spread $capture capture] capture_early capture_late
        set hold  [expr {$capture_late - $launch_early}]
        set setup [expr {$capture_early - $launch_late}]
        if {$hold > $worst_hold} {
          set worst_hold $hold
          set hold_pin $name
        }
        if {$setup < $worst_setup} {
          set worst_setup $setup
          set setup_pin $name
        }
      }
      set launch_pins  [lsort -unique $launch_pins]
      set capture_pins [lsort -unique $capture_pins]
      lappend group_launch {*}$launch_pins
      lappend group_capture {*}$capture_pins
      set row [list $group $direction $part [llength $pins] $unused [llength $launch_pins] \
        {*}[spread $launch_pins launch] [llength $capture_pins]]
      if {[llength $capture_pins]} {
        lappend row {*}[spread $capture_pins capture]
      } else {
        lappend row - -
      }
      puts $report [format "%-12s %-4s %-8s %5d %6d %6d %8.1f %8.1f %6d %8s %8s" {*}[lmap value $row {
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
      }]]
    }
    if {!$pin_count && ![llength $group_launch]} {
      continue
    }
    if {!$pin_count} {
      error "$group $direction: no pin with registers on both sides"
    }
    set hold_bound  [dict get $bounds $mode $kind hold]
    set setup_bound [dict get $bounds $mode $kind setup]
    set verdict ok
    if {$worst_hold > $hold_bound || -$worst_setup > $setup_bound} {
      set verdict OVER
      set failed 1
    }
    puts $report [format "%-12s %-4s %-8s %5d %6s %6d %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f" \
      $group $direction all $pin_count - [llength [lsort -unique $group_launch]] \
      {*}[spread $group_launch launch] [llength [lsort -unique $group_capture]] \
      {*}[spread $group_capture capture] $worst_hold $worst_setup]
    puts $report "    worst hold at $hold_pin, worst setup at $setup_pin"
    puts [format "SKEW %s %s %s %s launch %d %.1f %.1f capture %d %.1f %.1f hold %.1f %s setup %.1f %s %s" \
      $mode $corner $group $direction \
      [llength [lsort -unique $group_launch]] {*}[spread $group_launch launch] \
      [llength [lsort -unique $group_capture]] {*}[spread $group_capture capture] \
      $worst_hold $hold_bound [expr {-$worst_setup}] $setup_bound $verdict]
    incr lines
  }
}
close $report

puts "SESSION $mode $corner groups $lines [expr {$failed ? "FAIL" : "PASS"}]"
