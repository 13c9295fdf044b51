# ============================================================================
# place_settings.tcl : parasitics, layers and derates for placement stages
# ============================================================================

# Derates
# The slow corner carries 5% on-chip variation both ways. The constraints
# are read after this, so that their own derates take precedence.
set_timing_derate -early [expr {1.0 - $config(derate)}]
set_timing_derate -late  [expr {1.0 + $config(derate)}]

# Constraints
# A level that is timed in its test modes too names its first mode func.
if {[llength $config(test_modes)] > 0} {
  set_mode func
}

# While the SDC is read, an object query that finds nothing stops the
# stage, so that no constraint silently applies to nothing.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      error "constraint query QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ${query}_unchecked $query
}

# Parasitics, layers and cells
source $platform/setRC.tcl
set_routing_layers -signal $config(signal_layers) -clock $config(clock_layers)
foreach {layer resistance} $config(layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# A fanout bound makes repair build a buffer tree for scan_en, which the
# mode's case analysis would otherwise leave as one net on every flop.
set_max_fanout $config(max_fanout) [current_design]
