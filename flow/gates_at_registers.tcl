# ============================================================================
# gates_at_registers.tcl : port clock gates where the tree will put them
# ============================================================================
# The tree builder moves each clock gate to the registers it gates, while
# the placer, which passes over clock nets, leaves it at its enable logic.
# For a port register the two lie far apart (run 24: the weight port's
# gate moved 190 um at the tree, after placement and its repair had timed
# the enable to the old place, and its enable missed by 36 ps). The gate
# also comes early in the tree, by the depth of the tree below it, so its
# enable has the least time of the port's paths.
#
# config(gates_at_registers) lists the gate instances, by pattern, that are
# moved here, after global placement, to the mean location of their
# registers. The gates of one enable net then get a copy of the logic gate
# that drives the net (through its buffers), with the same inputs, at their
# mean location, so that the enable no longer runs through the buffer tree
# of the acceptance logic's other loads; the buffers left without a load go.

proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "gates_at_registers: [$inst getName] drives no net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc move_gate {inst} {
  set output [gate_output_net $inst]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
    incr loads
  }
  if {$loads == 0} {
    error "gates_at_registers: [$inst getName] gates no register"
  }
  lassign [$inst getLocation] ox oy
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  puts [format "gates_at_registers: %s from %.2f %.2f to %.2f %.2f um (%d registers)" \
    [$inst getName] [expr {$ox / 1000.0}] [expr {$oy / 1000.0}] \
    [expr {$x / $loads / 1000.0}] [expr {$y / $loads / 1000.0}] $loads]
}

# The enable pins of the gates, grouped by the logic gate that drives them
proc enable_driver {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      error "gates_at_registers: enable net [$net getName] has no gate driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "gates_at_registers: [$inst getName] left without a load, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc own_enable_driver {gates index} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst $gates {
    lappend pins [$inst findITerm ENA]
  }
  set source [enable_driver [lindex $pins 0]]
  foreach pin $pins {
    if {[enable_driver $pin] ne $source} {
      error "gates_at_registers: the gates' enables come from more than one gate"
    }
  }
  set x 0
  set y 0
  foreach inst $gates {
    lassign [$inst getLocation] gx gy
    incr x $gx
    incr y $gy
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  set copy [odb::dbInst_create $block [$source getMaster] gate_enable_$index]
  set copy_net [odb::dbNet_create $block gate_enable_net_$index]
  foreach iterm [$source getITerms] {
    set twin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $twin connect $copy_net
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $twin connect [$iterm getNet]
    }
  }
  set old_nets {}
  foreach pin $pins {
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "gates_at_registers: %s (%s) copied as %s at %.2f %.2f um for %d enables" \
    [$source getName] [[$source getMaster] getName] [$copy getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $pins]]
  foreach net [lsort -unique $old_nets] {
    remove_unloaded_buffers $net
  }
}

if {[info exists config(gates_at_registers)]} {
  set block [ord::get_db_block]
  set index 0
  foreach pattern $config(gates_at_registers) {
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
    if {[llength $gates] == 0} {
      error "gates_at_registers: no instance matches $pattern"
    }
    foreach inst $gates {
      move_gate $inst
    }
    own_enable_driver $gates $index
    incr index
  }
}
