# ============================================================================
# dump_sdc.tcl : one SDC as the timer holds it, line by line
# ============================================================================
set root   $::env(CHECK_ROOT)
set sdc    $::env(CHECK_SDC)
set out    $::env(CHECK_OUT)
source $root/flow/setup.tcl

read_db $results/final.odb
read_spef $results/final.spef

# Constraints
# The committed SDC is read as the hand-off script reads it, behind the
# built tree. The written SDC is read as it stands, so that its own
# set_propagated_clock lines are what count.
puts "check: reading $sdc"
if {$::env(CHECK_KIND) eq "committed"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}
puts "check: read $sdc"

# The timer's own record of what it holds
set record $out.record.sdc
write_sdc -no_timestamp $record

set lines {}
proc emit {args} {
  lappend ::lines [join $args " "]
}
proc units {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
  emit clock [get_name $clock] period [units [$clock period]] \
    waveform [lmap edge [$clock waveform] {units $edge}] \
    sources [join $sources ,] propagated [$clock is_propagated] \
    generated [$clock is_generated] virtual [$clock is_virtual]
}

# ----------------------------------------------------------------------------
# Case analysis at every port
# ----------------------------------------------------------------------------

set inputs  [lmap port [all_inputs]  {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port [concat [all_inputs] [all_outputs]] {
  emit case_port [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
}

# ----------------------------------------------------------------------------
# The record, read back command by command
# ----------------------------------------------------------------------------

# A child interpreter runs the record with each command as a recorder.
# Object queries return their names, and a command without a recorder of
# its own is kept whole under "other".
set reader [interp create -safe]
foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins} {
  $reader eval [list proc $query {args} [format {
    set names {}
    foreach pattern [lindex $args end] { lappend names %s:$pattern }
    return $names
  } [string map {get_ {} s {}} $query]]]
}
$reader eval {
  set found {}
  proc note {args} { lappend ::found [join $args " "] }

  # Port delays, one line for each port, side and transition
  proc port_delay {kind words} {
    set sides {min max}
    set edges {rise fall}
    set clock none
    set clock_edge rise
    set reference none
    set flags {}
    set value [lindex $words 0]
    set objects [lindex $words end]
    for {set i 1} {$i < [llength $words] - 1} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -clock           { set clock [lindex $words [incr i]] }
        -clock_fall      { set clock_edge fall }
        -reference_pin   { set reference [lindex $words [incr i]] }
        -min             { set sides min }
        -max             { set sides max }
        -rise            { set edges rise }
        -fall            { set edges fall }
        -add_delay       {}
        default          { lappend flags $word }
      }
    }
    foreach object $objects {
      foreach side $sides {
        foreach edge $edges {
          note ${kind}_delay $object $side $edge clock $clock clock_edge $clock_edge \
            reference $reference value $value {*}$flags
        }
      }
    }
  }
  proc set_input_delay  {args} { port_delay input  $args }
  proc set_output_delay {args} { port_delay output $args }

  proc set_case_analysis {value objects} {
    foreach object $objects { note case $object $value }
  }

  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} [format { note exception %s {*}$args } $command]
  }

  proc current_design {args} {}
  proc unknown {args} { note other {*}$args }
}
set file [open $record]
set text [read $file]
close $file
$reader eval $text
set found [$reader eval {set found}]
interp delete $reader

# ----------------------------------------------------------------------------
# Port delays, exceptions and the rest
# ----------------------------------------------------------------------------

set delayed {}
set exceptions {}
foreach line $found {
  switch -- [lindex $line 0] {
    input_delay - output_delay {
      dict set delayed [lindex $line 0],[lindex $line 1] 1
      emit {*}$line
    }
    exception {
      dict incr exceptions [lindex $line 1]
      emit {*}$line
    }
    default {
      emit {*}$line
    }
  }
}

# A port without any delay is listed too, so that a lost one shows.
foreach port $inputs {
  if {![dict exists $delayed input_delay,port:$port]} { emit input_delay port:$port none }
}
foreach port $outputs {
  if {![dict exists $delayed output_delay,port:$port]} { emit output_delay port:$port none }
}
set total 0
foreach kind {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  set count [expr {[dict exists $exceptions $kind] ? [dict get $exceptions $kind] : 0}]
  emit exception_count $kind $count
  incr total $count
}
emit exception_count all $total

set file [open $out w]
puts $file [join [lsort -unique $lines] \n]
close $file
puts "check: [llength [all_clocks]] clocks, [llength $inputs] inputs, [llength $outputs] outputs, $total exceptions"
puts "check: dump complete"
