# ============================================================================
# write_netlist.tcl : logical netlist of a routed layout
# ============================================================================
# The flow's database has a newer schema than this reader, so the layout is
# read from its DEF.
foreach lef [split [string trim $::env(LEFS)]] {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# Masters without signal pins (fill, taps, decaps) stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
