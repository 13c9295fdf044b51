# ============================================================================
# insertion.tcl : clock insertion at each kind of sink, one mode and corner
# ============================================================================
# Reads a level's database (DB) with its constraints in one mode
# (SIGNOFF_MODE) at one corner (CORNER), and writes one line a sink (OUT):
# instance, kind, clock, early and late arrival of the active edge in ps,
# and at a partition's clock pin its slew in ps.
# Kinds: register, latch, gate (clock gate), memory, partition (clock pin
# of a hardened partition), port (clock input port). Parasitics are estimated from the placement,
# or read from SPEF when it names an extracted file.
source flow/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc sink_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "memory" : "partition"}]
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DLL|DHL)} $name]} {
    return latch
  }
  return register
}

set out [open $::env(OUT) w]
set sinks 0
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 1 [get_pins [$inst getName]/$pin]]
  # The active edge: rising at registers, gates and memories, falling
  # at the lockup latches, which open on the low phase. Times count from
  # the clock's own edge, so that staggered test clocks compare.
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    set edge rise
  } elseif {[regexp {\((\S+) v\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    set edge fall
  } else {
    incr missing
    continue
  }
  set offset [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  set early [format %.1f [expr {$early - $offset}]]
  set late [format %.1f [expr {$late - $offset}]]
  set kind [sink_kind $master]
  if {$kind eq "partition"} {
    # The slew at a partition's pin, at which its own insertion is read
    set slew [format %.1f [get_property [get_pins [$inst getName]/$pin] slew_max_rise]]
    puts $out [list [$inst getName] $kind $clock $early $late $slew]
  } else {
    puts $out [list [$inst getName] $kind $clock $early $late]
  }
  incr sinks
}

# Clock ports, whose arrival holds the delay of the port's driving cell.
# A partition's own insertion is counted from its clock port, since the
# top's tree brings the edge to that pin.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "input"} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 1 $source]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> name early late]} {
      set offset [sta::time_sta_ui [$clock time rise]]
      puts $out [list [get_full_name $source] port $name \
        [format %.1f [expr {$early - $offset}]] [format %.1f [expr {$late - $offset}]]]
    }
  }
}
close $out
puts "insertion: $sinks sinks written, $missing clock pins without a clock in this mode"
