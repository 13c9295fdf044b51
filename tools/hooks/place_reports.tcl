# ============================================================================
# place_reports.tcl : laypnr's own reports after placement
# ============================================================================
report_failing_paths > $results/4_place.failing.rpt
set routable [check_routability -report_file $results/4_place.routability.rpt]
puts "routable without overflow: $routable"
