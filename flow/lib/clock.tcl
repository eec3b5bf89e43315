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

# ----------------------------------------------------------------------------
# A partition's clock pin on a branch of its own
# ----------------------------------------------------------------------------

# A partition whose own tree is the longest sets the latency of the whole
# top: the tree builder balances every other sink against the partition's
# clock pin plus its insertion delay, and reaches that pin only through the
# levels of its H-tree. Its pin is taken off the net before the tree is
# built, so that the tree balances the other sinks alone, and is then fed
# from the root of the tree through a branch of its own, whose delay is
# set so that the partition's registers see the clock with the top's.
proc detach_partition_clock_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock: $inst_name/$pin_name is on no net"
  }
  $iterm disconnect
  puts "clock: $inst_name/$pin_name taken off [$net getName] for the tree build"
  return [list $iterm $net]
}

# Mean of the late arrival at the clock pins of the top's own registers, in
# the timer's unit, with both corners loaded the slow one's
proc top_register_late_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "clock: no register on $clock_name"
  }
  return [expr {$sum / $count}]
}

# First value of the clock tree path that a timing view gives its clock pin
proc view_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {values\s*\(\s*"([-0-9.]+)} $text -> value]} {
    error "clock: no max_clock_tree_path in $lib_file"
  }
  return $value
}

# Root net of a clock's tree: the output of the first buffer behind its port
proc clock_root_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "clock: no buffer behind port $port_name"
}

proc new_clock_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Late arrival at a pin, in the timer's unit, once the wires are estimated
proc pin_late_arrival {pin_name} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Put a buffer in front of a load pin, fed from the pin's present net
proc buffer_in_front {load master name x y} {
  set net [$load getNet]
  set buffer [new_clock_buffer $master $name $x $y $net]
  $load disconnect
  $load connect [[$buffer findITerm Y] getNet]
  return $buffer
}

# Each partition's clock pin is fed from the root through a buffer beside
# the root, delay buffers, and a buffer beside the pin, so that the
# partition's registers see the clock with the top's: the pin's late
# arrival at the slow corner is aimed at the top registers' late mean less
# the view's insertion delay (the registers' mean, scaled by the late
# derate). Where a partition's tree is so long that even a pin fed straight
# from the root would come later than the tolerance (ps) allows, the top's
# own tree is first delayed at its root by the shortfall. Each delay buffer
# there makes the whole top about 70 ps later, so a pin that comes late by
# less than the tolerance is left straight from the root.
proc attach_partition_clock_branches {branches port_name clock_name derate buffer_master delay_master {offsets {}} {tolerance 0.0}} {
  set root [clock_root_net $port_name]
  set root_driver ""
  foreach candidate [$root getITerms] {
    if {[$candidate isOutputSignal]} {
      set root_driver [$candidate getInst]
    }
  }
  lassign [$root_driver getLocation] root_x root_y

  # Each pin straight from the root through the buffer beside it
  set pins {}
  set index 0
  foreach {detached view} $branches {
    lassign $detached iterm old_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    set name partition_clock_${index}
    set last [new_clock_buffer $buffer_master ${name}_last $pin_x $pin_y $root]
    $iterm connect [[$last findITerm Y] getNet]
    set inst_name [[$iterm getInst] getName]
    set offset [expr {[dict exists $offsets $inst_name] ? [dict get $offsets $inst_name] : 0.0}]
    lappend pins [dict create iterm $iterm name $name last $last x $pin_x y $pin_y offset $offset \
      pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" insertion [view_insertion $view]]
    incr index
  }

  # Delay of the top's own tree where a pin cannot come early enough
  set top [top_register_late_mean $clock_name]
  set shortfall 0.0
  foreach pin $pins {
    set target [expr {($top / $derate - [dict get $pin insertion]) * $derate + [dict get $pin offset]}]
    set arrival [pin_late_arrival [dict get $pin pin]]
    set shortfall [expr {max($shortfall, $arrival - $target)}]
    puts [format "clock: %s straight from the root %.1f, target %.1f" [dict get $pin pin] $arrival $target]
  }
  set delays 0
  if {$shortfall > $tolerance} {
    # The top's own loads of the root move behind a chain of delay buffers.
    set first [new_clock_buffer $delay_master clock_root_delay_0 $root_x $root_y $root]
    set chain_out [[$first findITerm Y] getNet]
    set kept [concat [list [$first getName]] [lmap pin $pins {[dict get $pin last] getName}]]
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $kept} {
        continue
      }
      $iterm disconnect
      $iterm connect $chain_out
    }
    set delays 1
    set goal [expr {$top + $shortfall}]
    while {[top_register_late_mean_estimated $clock_name] < $goal && $delays < 12} {
      # A further delay buffer between the root and the chain's first
      buffer_in_front [$first findITerm A] $delay_master clock_root_delay_$delays $root_x $root_y
      incr delays
    }
    set top [top_register_late_mean_estimated $clock_name]
  }
  puts [format "clock: top registers' late mean %.1f, %d delay buffers at the root" $top $delays]

  # Then each pin's branch: the buffer beside the root, and delay buffers
  foreach pin $pins {
    set pin_name [dict get $pin pin]
    set target [expr {($top / $derate - [dict get $pin insertion]) * $derate + [dict get $pin offset]}]
    set last [dict get $pin last]
    set last_input [$last findITerm A]
    set arrival [pin_late_arrival $pin_name]
    set count 1
    while {$arrival < $target && $count < 16} {
      set fraction [expr {$count == 1 ? 0.05 : 0.9}]
      set x [expr {$root_x + ([dict get $pin x] - $root_x) * $fraction}]
      set y [expr {$root_y + ([dict get $pin y] - $root_y) * $fraction}]
      set master [expr {$count == 1 ? $buffer_master : $delay_master}]
      set buffer [buffer_in_front $last_input $master [dict get $pin name]_$count $x $y]
      set previous $arrival
      set arrival [pin_late_arrival $pin_name]
      if {$arrival > $target && $arrival - $target > $target - $previous} {
        # One buffer too many: it comes out again.
        set output_net [[$buffer findITerm Y] getNet]
        $last_input disconnect
        $last_input connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set arrival [pin_late_arrival $pin_name]
        break
      }
      incr count
    }
    puts [format "clock: %s through %d buffers, late arrival %.1f against %.1f, view insertion %.1f" \
      $pin_name [expr {$count + 1}] $arrival $target [dict get $pin insertion]]
  }
}

proc top_register_late_mean_estimated {clock_name} {
  estimate_parasitics -placement
  return [top_register_late_mean $clock_name]
}

# ----------------------------------------------------------------------------
# The branches timed again on the routed top
# ----------------------------------------------------------------------------

# Wires estimated on the placement put the top's own tree up to 60 ps from
# where the router leaves it, so on the routed and extracted top each
# branch is timed again: delay buffers are added beside the pin's buffer,
# or the branch's delay buffers taken out, until the pin's late arrival
# comes within half a buffer of its target. Returns the number of changes;
# the caller routes the changed nets.
proc branch_target {iterm view clock_name derate offset} {
  set top [top_register_late_mean $clock_name]
  return [expr {($top / $derate - [view_insertion $view]) * $derate + $offset}]
}

proc retune_partition_clock_branches {branches clock_name derate delay_master {offsets {}}} {
  set block [ord::get_db_block]
  set changes 0
  set index 0
  foreach {inst_name view} $branches {
    set last [$block findInst partition_clock_${index}_last]
    if {$last eq "NULL"} {
      error "clock: no branch buffer partition_clock_${index}_last for $inst_name"
    }
    set pin_name "$inst_name/core_clk"
    set iterm [[$block findInst $inst_name] findITerm core_clk]
    set offset [expr {[dict exists $offsets $inst_name] ? [dict get $offsets $inst_name] : 0.0}]
    set target [branch_target $iterm $view $clock_name $derate $offset]
    set last_input [$last findITerm A]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set start $arrival
    lassign [$last getLocation] x y
    set added 0
    while {1} {
      if {$arrival < $target} {
        # One more delay buffer beside the pin's buffer
        set buffer [buffer_in_front $last_input $delay_master partition_clock_${index}_retune_$added $x $y]
        set previous $arrival
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {$arrival - $target > $target - $previous} {
          set output_net [[$buffer findITerm Y] getNet]
          $last_input disconnect
          $last_input connect [[$buffer findITerm A] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output_net
          set arrival [get_property [get_pins $pin_name] arrival_max_rise]
          break
        }
        incr added
        incr changes
        if {$added >= 8} {
          break
        }
      } else {
        # The delay buffer in front of the pin's buffer comes out, if any.
        set net [$last_input getNet]
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![regexp "^partition_clock_${index}_(\[1-9\]|1\[0-9\]|retune_\\d+)\$" [$driver getName]]} {
          break
        }
        set previous $arrival
        set input_net [[$driver findITerm A] getNet]
        $last_input disconnect
        $last_input connect $input_net
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {$target - $arrival > $previous - $target} {
          # Taking it out overshoots further than leaving it in: it stays.
          $last_input disconnect
          $last_input connect $net
          set arrival $previous
          break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr changes
      }
    }
    puts [format "clock: %s on the routed top, late arrival %.1f to %.1f against %.1f, %d changes" \
      $pin_name $start $arrival $target $changes]
    incr index
  }
  return $changes
}

# Whether any branch's late arrival lies further than the tolerance from
# its target
proc branches_off_target {branches clock_name derate tolerance {offsets {}}} {
  set block [ord::get_db_block]
  set off 0
  foreach {inst_name view} $branches {
    set iterm [[$block findInst $inst_name] findITerm core_clk]
    set offset [expr {[dict exists $offsets $inst_name] ? [dict get $offsets $inst_name] : 0.0}]
    set target [branch_target $iterm $view $clock_name $derate $offset]
    set arrival [get_property [get_pins $inst_name/core_clk] arrival_max_rise]
    puts [format "clock: %s/core_clk late arrival %.1f against %.1f" $inst_name $arrival $target]
    if {abs($arrival - $target) > $tolerance} {
      set off 1
    }
  }
  return $off
}

# ----------------------------------------------------------------------------
# Branch trim on the routed top
# ----------------------------------------------------------------------------

# Buffers of one branch, from the pin's buffer back to the root
proc branch_buffers {index} {
  set block [ord::get_db_block]
  set buffers {}
  set inst [$block findInst partition_clock_${index}_last]
  while {$inst ne "NULL" && $inst ne ""} {
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    set inst ""
    foreach candidate [$net getITerms] {
      set driver [$candidate getInst]
      if {[$candidate isOutputSignal] && [regexp "^partition_clock_${index}_" [$driver getName]]} {
        set inst $driver
      }
    }
  }
  return $buffers
}

# Whole buffers leave a branch up to half a delay buffer off its target,
# which the port budgets at the lane edges feel as skew. Each round resizes
# the one buffer of the branch, among the masters given, that brings the
# pin's late arrival nearest its target, until it lies within the tolerance
# or no size helps by a tenth of a picosecond. Returns the number of
# changes; the caller routes the changed nets.
proc trim_partition_clock_branches {branches clock_name derate masters tolerance {offsets {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changes 0
  set index 0
  foreach {inst_name view} $branches {
    set pin_name "$inst_name/core_clk"
    set iterm [[$block findInst $inst_name] findITerm core_clk]
    set offset [expr {[dict exists $offsets $inst_name] ? [dict get $offsets $inst_name] : 0.0}]
    set target [branch_target $iterm $view $clock_name $derate $offset]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set start $arrival
    set resized 0
    for {set round 0} {$round < 8 && abs($arrival - $target) > $tolerance} {incr round} {
      set best ""
      set best_error [expr {abs($arrival - $target) - 0.1}]
      foreach buffer [branch_buffers $index] {
        set original [$buffer getMaster]
        foreach master_name $masters {
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} {
            error "clock: no master $master_name"
          }
          if {$master_name eq [$original getName]} {
            continue
          }
          $buffer swapMaster $master
          set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
          $buffer swapMaster $original
          if {$error < $best_error} {
            set best [list $buffer $master]
            set best_error $error
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best buffer master
      $buffer swapMaster $master
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      incr resized
    }
    puts [format "clock: %s trimmed, late arrival %.1f to %.1f against %.1f, %d buffers resized" \
      $pin_name $start $arrival $target $resized]
    incr changes $resized
    incr index
  }
  return $changes
}
