# ============================================================================
# place.tcl : placement after stitching, repair and timing report
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_gplace.odb
source [file join [file dirname [info script]] place_settings.tcl]

# Placement
global_placement -timing_driven -incremental -density $config(place_density)

# Clock gates where the tree will put them
source [file join [file dirname [info script]] gates_at_registers.tcl]

# Spare clusters, once the chains are stitched and the registers placed
source [file join [file dirname [info script]] spares.tcl]
insert_spares

# Every port that switches meets a buffer of its own first, so its pin
# sees one known load and one known driver.
buffer_ports -inputs -outputs

# Inputs that the mode's case analysis holds, such as the test clocks in
# func, are passed over above; each gets its buffer here. The ports of the
# mode's clocks get none: the tree's root buffer is their one load. A port
# buffer there stood in the trunk of every tree as a BUFx2 (release 1.0:
# 31 to 40 ps at SS in each level, a fifth of the early-late spread at the
# partition clock pins).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
puts "clock ports without a port buffer: $clock_ports"
set port_buffer [lindex $config(port_buffer) 0]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_[$bterm getName] -net_name port_net_[$bterm getName]
}
estimate_parasitics -placement
repair_design -slew_margin $config(slew_margin)
source [file join [file dirname [info script]] control_nets.tcl]
detailed_placement
fix_spares
improve_placement
check_placement -verbose

write_db $results/4_place.odb
write_def $results/4_place.def

# Reports
estimate_parasitics -placement
set rpt $results/4_place.timing.rpt
report_wns > $rpt
report_tns >> $rpt
report_worst_slack -max >> $rpt
report_worst_slack -min >> $rpt
report_design_area >> $rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

# Congestion
# The database is already written, so the global route serves only as a
# congestion estimate.
global_route -allow_congestion -verbose -congestion_report_file $results/4_place.congestion.rpt

# Reports of the layout tool's own, which the tool settings may add
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} {
  source $::env(REPORT_HOOK)
}
