# ============================================================================
# clock.tcl   Macro clock pins around the clock tree build
# ============================================================================

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers that talk to the macros. The pins are taken off
# their net before the tree is built and joined to the register tree
# afterwards, at a place that the level's plan chooses.
proc detach_macro_clock_pins {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $pin_names} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the clock net"
  return $detached
}

# Nets of the tree that a net reaches through buffers alone, with the
# registers' clock pins that each drives
proc buffered_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Net that drives the buffer which drives a net, or the net itself at the
# root of the tree
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Each macro gets a clock buffer of its own beside its clock pins, since a
# macro clock pin loads a net like a dozen registers and slowed the edge at
# the registers that shared a leaf with it. The buffer is fed from the net
# that feeds the nearest register leaf, so the macro is clocked with the
# registers around it. The plan gives, for each pin name, how many buffer
# levels further up the tree the buffer is fed instead.
proc attach_macro_clock_pins {detached plan master_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]

  # Pins of one macro with the same plan share a buffer
  set groups {}
  foreach item $detached {
    lassign $item iterm root
    set pin_name [[$iterm getMTerm] getName]
    set levels [expr {[dict exists $plan $pin_name] ? [dict get $plan $pin_name] : 0}]
    dict lappend groups [list [[$iterm getInst] getName] $levels [$root getName]] [list $iterm $root]
  }

  set leaves_of {}
  set index 0
  dict for {key items} $groups {
    lassign $key inst_name levels root_name
    set root [lindex $items 0 1]
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [buffered_leaf_nets $root]
    }

    # Centre of the pins
    set pin_x 0
    set pin_y 0
    foreach item $items {
      set iterm [lindex $item 0]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $items]}]
    set pin_y [expr {$pin_y / [llength $items]}]

    set best ""
    set best_distance 0
    foreach net [dict get $leaves_of $root_name] {
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        lassign [[$candidate getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set feed [expr {$best eq "" ? $root : [net_above $best]}]
    for {set level 0} {$level < $levels} {incr level} {
      set feed [net_above $feed]
    }

    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_$index"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach item $items {
      [lindex $item 0] connect $net
    }
    puts [format "clock: %s fed from %s, %d levels above the nearest leaf's input, %d pins" \
      [string map {\\ {}} $inst_name] [$feed getName] $levels [llength $items]]
    incr index
  }
}
