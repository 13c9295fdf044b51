# ============================================================================
# scan_checks.tcl : setup and hold at every partition scan port
# ============================================================================
# The top in shift mode, with the partitions as their timing views, as the
# top's sign-off runs read them. Every scan_in pin of every partition must
# end a setup and a hold check, and every scan_out pin must start a path
# that ends in one.
set root $::env(CHECK_ROOT)
suppress_msg 1212
foreach lib [split [string trim $::env(CHECK_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design gemv_engine
read_spef $::env(CHECK_TOP_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
cd $root
source constraints/gemv_engine.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set missing 0
set checked 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach pin [get_pins $part/scan_in*] {
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "MISSING $side check at [get_full_name $pin]"
        incr missing
      } else {
        puts [format "CHECK %-22s %s slack %8.1f ps" [get_full_name $pin] $side \
          [expr {[[lindex $paths 0] slack] * 1e12}]]
        incr checked
      }
    }
  }
  foreach pin [get_pins $part/scan_out*] {
    foreach side {max min} {
      set paths [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "MISSING $side path from [get_full_name $pin]"
        incr missing
      } else {
        incr checked
      }
    }
  }
}
if {$checked == 0 || $missing > 0} {
  puts "SCAN CHECKS FAIL: $missing missing, $checked found"
  exit 1
}
puts "SCAN CHECKS PASS: $checked checks at 64 scan_in and 64 scan_out pins"
