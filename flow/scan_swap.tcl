# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# Synchronizer flops
# With the wrappers' hierarchy kept, the excluded flops are the first stage
# of every sync_2ff and both stages of every reset_sync. A flat netlist
# keeps only the wrappers' register names (stage1, stage2), and a reset
# synchronizer's second stage is then told by its output gate, which also
# reads test_mode.
set excluded [dict create]
set modinsts [$block getModInsts]
if {[llength $modinsts] > 0} {
  foreach modinst $modinsts {
    set module [[$modinst getMaster] getName]
    foreach inst [[$modinst getMaster] getInsts] {
      if {[string match reset_sync* $module] || ([string match sync_2ff* $module] && [string match *stage1* [$inst getName]])} {
        dict set excluded [$inst getName] $module
      }
    }
  }
} else {
  set test_nets [list [[$block findBTerm test_mode] getNet]]
  foreach iterm [[lindex $test_nets 0] getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[regexp {^(INV|BUF)} [$cell getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend test_nets [$out getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} $name]} {
      dict set excluded $name first_stage
    } elseif {[regexp {\.stage2(\\?\[\d+\\?\])?\$} $name]} {
      set output [[$inst findITerm QN] getNet]
      foreach sink [$output getITerms] {
        foreach input [[$sink getInst] getITerms] {
          if {[$input isInputSignal] && [lsearch -exact $test_nets [$input getNet]] >= 0} {
            dict set excluded $name reset_sync
          }
        }
      }
    }
  }
}
puts "synchronizer flops kept off the chains: [dict size $excluded]"
foreach name [lsort [dict keys $excluded]] {
  puts "  $name ([dict get $excluded $name])"
}

# Swap
# The scan twin is wider and has two more pins, so each flop is rebuilt
# under its own name before any placement.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $flop rename $name
  incr swapped
}
puts "flops swapped for scan flops: $swapped"

write_db $results/2_scan.odb
write_def $results/2_scan.def
