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
