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
