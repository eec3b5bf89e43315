# ============================================================================
# scan.tcl   Scan flop swap, chain stitching and enable tree
# ============================================================================

# Port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Library pins of the tie cells in use, as repair_tie_fanout takes them
proc tie_cell_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          lappend pins "[$master getName]/[$mterm getName]"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Replace every plain flop with the scan flop of the same threshold voltage,
# and tie every clock gate's test enable to the scan enable port.
proc swap_to_scan_flops {flop_prefix scan_prefix scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match "${flop_prefix}_ASAP7_75t_*" $master_name]} {
      continue
    }
    set vt [lindex [split $master_name _] end]
    set scan_master [[ord::get_db] findMaster "${scan_prefix}_ASAP7_75t_${vt}"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable_net} {
      $test_enable disconnect
      $test_enable connect $enable_net
      incr gates
    }
  }
  set ties [remove_unloaded_ties]
  puts "scan: $swapped flops swapped to $scan_prefix, $gates clock gates moved to $scan_enable, $ties tie cells removed"
}

# Order flops in bands from south to north, alternating direction, so that
# consecutive flops are neighbours.
proc serpentine_order {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Net that drives a scan output: the tie behind the port, through any port
# buffers, gives way to the last flop of the chain.
proc connect_chain_end {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set load_net [$bterm getNet]
  set load ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$load_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      break
    }
    if {![string match BUF* $master_name]} {
      error "scan output $port_name is driven by [$inst getName] ($master_name)"
    }
    set load [$inst findITerm A]
    set load_net [$load getNet]
  }
  if {$load eq ""} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $load disconnect
    $load connect $net
  }
}

# Stitch the chains of each clock domain by location. Domains maps a clock
# port to the bits of the scan ports that its chains use. A synchronizer's
# first stage never ends a chain.
proc stitch_scan_chains {domains scan_in scan_out scan_prefix band first_stage_pattern} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "${scan_prefix}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      set source [clock_source [$inst findITerm CLK]]
      dict lappend flops $source $inst
    }
  }
  foreach source [dict keys $flops] {
    if {![dict exists $domains $source]} {
      error "[llength [dict get $flops $source]] scan flops clocked from '$source', which has no chain"
    }
  }

  dict for {source bits} $domains {
    if {![dict exists $flops $source]} {
      error "no scan flop is clocked from $source"
    }
    set ordered [serpentine_order [dict get $flops $source] $band]
    set total  [llength $ordered]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last  [expr {($chain + 1) * $total / $chains - 1}]
      set members [lrange $ordered $first $last]

      if {$first_stage_pattern ne ""} {
        set end [expr {[llength $members] - 1}]
        set keep $end
        while {$keep > 0 && [string match $first_stage_pattern [string map {\\ {}} [[lindex $members $keep] getName]]]} {
          incr keep -1
        }
        if {$keep != $end} {
          set moved [lindex $members $keep]
          set members [linsert [lreplace $members $keep $keep] end $moved]
        }
      }

      set bit [lindex $bits $chain]
      set net [[$block findBTerm "${scan_in}\[$bit\]"] getNet]
      foreach inst $members {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${bit}_[llength [$block getNets]]"]
          [$inst findITerm QN] connect $net
        }
      }
      connect_chain_end "${scan_out}\[$bit\]" $net
      puts [format "scan: chain %2d on %-10s %5d flops, %s to %s" $bit $source [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  puts "scan: [remove_unloaded_ties] tie cells removed"
}

# Largest extent of a set of pins along either axis, in database units
proc pin_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# Buffer tree on the scan enable: loads are split by location until each
# group fits the fanout and the span, a buffer drives each group from its
# centre, and the buffers are grouped again in the same way up to the port.
proc buffer_by_location {loads fanout span master level} {
  set block [ord::get_db_block]
  if {[llength $loads] <= $fanout && [pin_span $loads] <= $span} {
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      incr x $lx
      incr y $ly
    }
    set count [llength $loads]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_${index}"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_${level}_${index}"]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    return [list [$buffer findITerm A]]
  }

  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    lappend xs $lx
    lappend ys $ly
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [$load getAvgXY] $axis] $load]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set inputs {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    lappend inputs {*}[buffer_by_location [lmap item $part {lindex $item 1}] $fanout $span $master $level]
  }
  return $inputs
}

# Enable tree of a scan enable port, its span given in um. Levels are added
# while they shorten the wires, and a stronger root buffer drives the last
# level, which can spread over the whole block, in place of the port's own
# driver.
proc build_scan_enable_tree {scan_enable fanout span master_name root_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root   [[ord::get_db] findMaster $root_name]
  set net    [[$block findBTerm $scan_enable] getNet]
  set loads  [$net getITerms]
  set reach  [expr {round($span * [$block getDbUnitsPerMicron])}]
  set level  0
  set counts {}
  while {[llength $loads] > $fanout || ([llength $loads] > 1 && [pin_span $loads] > $reach)} {
    set grouped [buffer_by_location $loads $fanout $reach [expr {$level ? $root : $master}] $level]
    if {[llength $grouped] >= [llength $loads]} {
      if {[llength $loads] > $fanout} {
        error "scan: enable loads cannot be grouped within $span um"
      }
      break
    }
    set previous [llength $loads]
    set loads $grouped
    lappend counts [llength $loads]
    incr level

    # A level that no longer halves the count leaves the rest to the root.
    if {[llength $loads] <= $fanout && 2 * [llength $loads] > $previous} {
      break
    }
  }
  if {[llength $loads] > 1} {
    set loads [buffer_by_location $loads $fanout [pin_span $loads] $root $level]
    lappend counts 1
    incr level
  }

  foreach load $loads {
    if {[$load getNet] ne $net} {
      $load connect $net
    }
  }
  puts "scan: enable tree of $level levels, [join $counts { and }] buffers"
}

# Every repeater of the enable tree is kept from later repairs, which time
# the enable as a constant and would take the repeaters out as useless.
proc keep_scan_enable_tree {scan_enable} {
  set nets [list [[[ord::get_db_block] findBTerm $scan_enable] getNet]]
  set kept 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "scan: $kept enable repeaters kept from repair"
}

# ----------------------------------------------------------------------------
# Chains ordered along the clock tree
# ----------------------------------------------------------------------------

# The chains are first stitched by location, before the clock tree exists,
# so consecutive flops often hang on different leaves of the tree, behind
# different clock gates. Each such step from one flop's output to the next
# flop's shift input is a hold path across the skew of two branches, and
# most of them took a hold buffer. Once the tree is built, each chain keeps
# its flops and its length but is ordered again: the flops of one leaf net
# follow each other, and the leaves are visited nearest first, with a step
# to a leaf that sees the clock later priced as extra distance.

# Shift inputs of scan flops that a net reaches through buffers and
# inverters, which repair may have put on a chain
proc chain_loads {net scan_prefix} {
  set shift_inputs {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "${scan_prefix}_ASAP7_75t_*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend shift_inputs $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $shift_inputs
}

# Whether a net reaches the scan output port through buffers and inverters
proc reaches_port {net port_name} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $port_name]} {
          return 1
        }
      }
    }
    return 0
  }
  return 0
}

# Flops of one chain in their present order, with the net that feeds the
# first, and the load of the last flop's output that leads to the scan
# output (the port itself, or the buffer in front of it)
proc chain_in_order {bit scan_in scan_out scan_prefix} {
  set block [ord::get_db_block]
  set head [[$block findBTerm "${scan_in}\[$bit\]"] getNet]
  set shift_inputs [chain_loads $head $scan_prefix]
  if {[llength $shift_inputs] != 1} {
    error "scan: chain $bit starts on [llength $shift_inputs] shift inputs"
  }
  # The port buffer, and any repeater, stay in front of the first flop.
  set feed [[lindex $shift_inputs 0] getNet]
  set members {}
  set port_name "${scan_out}\[$bit\]"
  while {[llength $shift_inputs] == 1} {
    set inst [[lindex $shift_inputs 0] getInst]
    lappend members $inst
    if {[llength $members] > 100000} {
      error "scan: chain $bit does not end"
    }
    set net [[$inst findITerm QN] getNet]
    set shift_inputs [chain_loads $net $scan_prefix]
  }
  if {[llength $shift_inputs] > 1} {
    error "scan: chain $bit branches after [llength $members] flops"
  }
  # The end load is taken from the port backwards: through the buffers and
  # inverters in front of the port, as long as each one's input net carries
  # it alone. A cell whose input net has other loads stays where it is, so
  # no functional load moves with the chain's end.
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || ![reaches_port $net $port_name]} {
    error "scan: chain $bit has no end at $port_name"
  }
  set end $bterm
  set end_net [$bterm getNet]
  while {1} {
    set loads [expr {[llength [$end_net getBTerms]]}]
    set driver ""
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set end [$driver findITerm A]
    set end_net [$end getNet]
  }
  return [list $feed $members $end]
}

# Nearest-first order of points from a start point; each item is
# {x y payload}, and the price of a step may add a penalty.
proc nearest_first {items x y penalty_proc} {
  set ordered {}
  set last ""
  while {[llength $items]} {
    set best 0
    set best_cost ""
    set index 0
    foreach item $items {
      lassign $item item_x item_y
      set cost [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$penalty_proc ne ""} {
        set cost [expr {$cost + [$penalty_proc $last $item]}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set last [lindex $items $best]
    lappend ordered $last
    lassign $last x y
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Extra distance, in database units, for a step to a leaf whose clock comes
# later than the last one's: a later capture clock eats the hold margin.
proc leaf_step_penalty {last item} {
  global leaf_penalty_per_ps
  if {$last eq ""} {
    return 0
  }
  set later [expr {[lindex $item 3] - [lindex $last 3]}]
  return [expr {$later > 0 ? $later * $leaf_penalty_per_ps : 0}]
}

# Destroy buffers and inverters left without loads, and their output nets
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isFixed]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {[[$inst findITerm A] getNet] eq "NULL" || $net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_scan_chains_by_leaf {domains scan_in scan_out scan_prefix first_stage_pattern penalty_per_ps} {
  global leaf_penalty_per_ps
  set leaf_penalty_per_ps [expr {$penalty_per_ps * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set hops_before 0
  set hops_after 0
  dict for {source bits} $domains {
    foreach bit $bits {
      lassign [chain_in_order $bit $scan_in $scan_out $scan_prefix] feed members end

      # Clock leaf and arrival of each flop
      set leaves {}
      set previous ""
      foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr hops_before
        }
        set previous $leaf
        dict lappend leaves [$leaf getName] $inst
      }
      set groups {}
      dict for {leaf insts} $leaves {
        set sum_x 0
        set sum_y 0
        set arrival 0.0
        foreach inst $insts {
          lassign [$inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
          set arrival [expr {$arrival + [get_property $pin arrival_max_rise]}]
        }
        set count [llength $insts]
        lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts [expr {$arrival / $count}]]
      }

      # Leaves from the one of the present first flop onwards, then the
      # flops of each leaf nearest first
      lassign [[lindex $members 0] getLocation] start_x start_y
      set ordered {}
      foreach group [nearest_first $groups $start_x $start_y leaf_step_penalty] {
        set items {}
        foreach inst [lindex $group 2] {
          lassign [$inst getLocation] x y
          lappend items [list $x $y $inst]
        }
        foreach item [nearest_first $items $start_x $start_y ""] {
          lappend ordered [lindex $item 2]
          lassign $item start_x start_y
        }
      }
      if {[llength $ordered] != [llength $members]} {
        error "scan: chain $bit lost flops in ordering"
      }

      # A synchronizer's first stage never ends a chain.
      if {$first_stage_pattern ne ""} {
        set last [expr {[llength $ordered] - 1}]
        set keep $last
        while {$keep > 0 && [string match $first_stage_pattern [string map {\\ {}} [[lindex $ordered $keep] getName]]]} {
          incr keep -1
        }
        if {$keep != $last} {
          set moved [lindex $ordered $keep]
          set ordered [linsert [lreplace $ordered $keep $keep] end $moved]
        }
      }

      # Stitch again: each shift input to the output net of the flop before
      set net $feed
      set previous ""
      foreach inst $ordered {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr hops_after
        }
        set previous $leaf
        set net [[$inst findITerm QN] getNet]
      }
      $end disconnect
      $end connect $net
      puts [format "scan: chain %2d ordered along the tree, %5d flops on %4d leaves" $bit [llength $ordered] [dict size $leaves]]
    }
  }
  puts "scan: steps between clock leaves, $hops_before before and $hops_after after; [remove_unloaded_buffers] unloaded buffers removed"
}

# ----------------------------------------------------------------------------
# Enable repeaters on long nets
# ----------------------------------------------------------------------------

# Repeaters of the enable tree whose output net spans more than the given
# length (half the perimeter of its pins' box, in um) and whose cell is
# weaker than the given one. Repair sized the enable tree on the placement;
# a net that the router then lays round obstacles can break the slew limit
# at its far pins.
proc long_enable_repeaters {scan_enable span master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster $master_name]
  set found {}
  set nets [list [[$block findBTerm $scan_enable] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      lappend nets $out_net
      set xs {}
      set ys {}
      foreach pin [$out_net getITerms] {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {$length > $span && [[$inst getMaster] getWidth] < [$strong getWidth] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found $inst
        puts [format "scan: enable repeater %s (%s) drives %.1f um" [$inst getName] [[$inst getMaster] getName] $length]
      }
    }
  }
  return $found
}

# The repeaters take the stronger cell; they are kept from repair, so their
# master is swapped in the database.
proc strengthen_enable_repeaters {insts master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach inst $insts {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
  }
  puts "scan: [llength $insts] enable repeaters now $master_name"
}
