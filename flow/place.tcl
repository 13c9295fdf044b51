# ============================================================================
# place.tcl : placement after stitching, repair and timing report
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_gplace.odb
source [file join [file dirname [info script]] place_settings.tcl]

# Placement
global_placement -timing_driven -incremental -density $config(place_density)

# Every port that switches meets a buffer of its own first, so its pin
# sees one known load and one known driver.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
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
