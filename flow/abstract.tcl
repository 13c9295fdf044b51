# ============================================================================
# abstract.tcl : partition LEF abstract and one corner's timing model
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# The views come from the routed partition unless the caller names an
# earlier stage (VIEW_STAGE), for a top that starts before it is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $results/$stage.odb

# The constraints are read as the views want them (BLOCK_VIEWS, set by
# the caller), without a driver on the clock port. Behind the tree the
# port delays count from the registers' mean clock arrival.
set built [expr {$stage ne "4_place"}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $results/$level.$corner.spef
  read_spef $results/$level.$corner.spef
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# Register insertion
# The top balances its own registers against the partition's, so the views
# carry the mean clock arrival of the partition's registers at this corner,
# late and early in ps, for a few slews at the clock port. The top reads
# them at the slew that its tree gives the pin.
proc register_insertion {} {
  set late_sum 0.0
  set early_sum 0.0
  set registers 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set early_sum [expr {$early_sum + $early}]
      set late_sum [expr {$late_sum + $late}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "abstract: no register clock arrival found"
  }
  return [list [expr {$late_sum / $registers}] [expr {$early_sum / $registers}] $registers]
}
set clock_ports [get_ports [get_property [lindex [all_clocks] 0] sources]]
set insertion [open $results/${level}_$corner.insertion w]
foreach slew {0 10 20 40 80} {
  set_input_transition $slew $clock_ports
  lassign [register_insertion] late early registers
  puts $insertion [format "slew %d late %.3f early %.3f registers %d" $slew $late $early $registers]
}
close $insertion
