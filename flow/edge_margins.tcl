# ============================================================================
# edge_margins.tcl : hold margin where flat timing needs more than the level
# ============================================================================
# The repairs see one level alone. Flat timing of the assembled engine read
# hold as each level alone did inside the partitions and among the top's
# own registers (within 0.2 ps), and worse on two kinds of path at the top,
# at FF (run 15: flat timing against each level alone on the same layouts,
# every end under 20 or 30 ps):
#
# - from a partition output, by up to 28.7 ps in func (first trial; 20.8
#   in the third): the partition's timing model gives a longer clock-to-
#   output than the flat path, and a slower edge at the top's first cell.
#   The partitions' arcs get an early derate, config(edge_early_derate),
#   while the repairs run; 0.79 takes 30 ps off a clock-to-output of 180 ps
#   at FF.
# - from an input port, by up to 9.9 ps in func (first trial; 12.9 in the
#   third): the port delays count from the mean clock arrival at the
#   registers, which flat timing takes over the partitions' registers too.
#   The constraints take a hold margin at the input ports by mode,
#   config(port_hold_extra), through ::port_hold_margin while the repairs
#   run. In shift the ports lost up to 24.3 ps while the partitions' test
#   clocks ran early (first trial); with flow/balance_partitions.tcl they
#   read 5.6 ps better flat than alone (third trial), and take none.
#
# Sign-off, the views and the final stage's reports read the constraints and
# the partitions' arcs without either.

# Before the constraints are read: the input ports' hold margin by mode
proc edge_port_margin {} {
  global config
  if {[llength $config(port_hold_extra)] > 0} {
    set ::port_hold_margin $config(port_hold_extra)
  }
}

# After the constraints are read: the partitions' early derate in every mode
proc edge_derates {} {
  global config
  set derate $config(edge_early_derate)
  if {$derate eq ""} {
    return
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $config(partition)} {
      lappend blocks [$inst getName]
    }
  }
  if {[llength $blocks] == 0} {
    error "edge margins: no instance of $config(partition)"
  }
  foreach mode [concat func $config(test_modes)] {
    set_mode $mode
    set_timing_derate -early -cell_delay $derate [get_cells $blocks]
  }
  set_mode func
  puts "edge margins: early derate $derate on [llength $blocks] partitions; input port hold margin by mode: $config(port_hold_extra)"
}
