# ============================================================================
# leakage.tcl : leakage and threshold flavours of one routed level
# ============================================================================
# Reads a level's database (DB) at one corner (CORNER) and writes one
# record line (OUT): level, corner, cell counts by flavour, leakage by
# group in uW. Standard cells without a signal connection (fill, tap,
# decap, unused ties) form a group of their own, as the SLVT share check
# leaves them out of its count.
proc fail {message} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}

if {![file readable $::env(DB)]} {
  fail "no database $::env(DB)"
}
source flow/setup.tcl
read_db $::env(DB)

# Groups
set groups [dict create R {} L {} SL {} unconnected {} memory {} partition {}]
foreach cell [get_cells -hier *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups [expr {[string match fakeram* $master] ? "memory" : "partition"}] $cell
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    fail "unknown master $master of [get_full_name $cell]"
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set connected 1
      break
    }
  }
  if {!$connected} {
    dict lappend groups unconnected $cell
    continue
  }
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    fail "no Liberty view of $master at $corner"
  }
  dict lappend groups $flavour $cell
}
if {[llength [dict get $groups R]] + [llength [dict get $groups L]] + [llength [dict get $groups SL]] == 0} {
  fail "no standard cells in $::env(DB)"
}

# Leakage of a group in uW
# The instance report is read row by row, and every instance must give
# exactly one row, so a changed report format fails instead of reading 0.
proc group_leakage {cells} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances $cells -digits 6}
  if {![string match "*(Watts)*" $text]} {
    fail "instance power report without its unit (Watts)"
  }
  set rows 0
  set sum 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+$} $line -> internal switching leakage total]} {
      set sum [expr {$sum + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $cells]} {
    fail "instance power report has $rows rows for [llength $cells] instances"
  }
  return [expr {$sum * 1e6}]
}

set leakage [dict create]
foreach group [dict keys $groups] {
  dict set leakage $group [group_leakage [dict get $groups $group]]
}

# Design total
# The groups must add up to the design's own total.
with_output_to_variable text {report_power -digits 6}
if {![string match "*(Watts)*" $text] ||
    ![regexp -line {^Total\s+\S+\s+\S+\s+([-0-9.e+]+)\s} $text -> design_total]} {
  fail "design power report not parsed"
}
set design_total [expr {$design_total * 1e6}]
set sum [::tcl::mathop::+ {*}[dict values $leakage]]
if {abs($sum - $design_total) > 1e-3 * max(abs($design_total), 1e-3)} {
  fail [format "groups add up to %.4f uW, the design total is %.4f uW" $sum $design_total]
}

# Record
set record [list $::env(LEVEL) $corner]
foreach group {R L SL unconnected memory partition} {
  lappend record [llength [dict get $groups $group]]
}
foreach group {R L SL unconnected memory partition} {
  lappend record [format %.4f [dict get $leakage $group]]
}
set out [open $::env(OUT) w]
puts $out [join $record " "]
close $out
puts "LEAKAGE $record"
