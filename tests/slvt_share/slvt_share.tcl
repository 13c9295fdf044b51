#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl : SLVT share of the cells in final netlists
# ============================================================================
# Arguments: LEVEL=NETLIST pairs. Fill, tap and decap cells, which have no
# signal connection, are left out of the count, as are the macros.
set limit  35.0
set macros {fakeram_256x128 fakeram7_256x32 gemv_part}

if {[llength $argv] == 0} {
  puts "usage: slvt_share.tcl LEVEL=NETLIST ..."
  exit 1
}

set failed 0
foreach pair $argv {
  if {![regexp {^([^=]+)=(.+)$} $pair -> level netlist]} {
    puts "argument '$pair' is not LEVEL=NETLIST"
    exit 1
  }
  if {![file readable $netlist]} {
    puts "no netlist $netlist"
    exit 1
  }

  # Instances
  set counts [dict create R 0 L 0 SL 0]
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\((.?)} $line -> master name next]} {
      continue
    }
    if {$master in {module input output inout wire assign} || $next eq ")"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    } elseif {$master ni $macros} {
      puts "$level: unknown master $master of $name in $netlist"
      exit 1
    }
  }
  close $channel

  # Share
  set total [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $counts]]]
  if {$total == 0} {
    puts "$level: no cells found in $netlist"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "SLVT %-12s %7d cells  RVT %6d  LVT %6d  SLVT %6d  share %5.1f%% (limit %.0f%%)" \
    $level $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
  if {$share > $limit} {
    puts [format "%s: SLVT share %.1f%% is over %.0f%%" $level $share $limit]
    set failed 1
  }
}

if {$failed} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
