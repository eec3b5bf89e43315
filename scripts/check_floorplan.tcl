# ============================================================================
# check_floorplan.tcl   Placed layout against the floorplan and scan plan
# ============================================================================

set level $::env(LEVEL)
set ::env(LAYOUT_DIR) [file dirname $::env(PLACED_DEF)]
source flow/lib/database.tcl
source flow/lib/reports.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/$level/setup.tcl
if {![info exists partition_lefs]} {
  set partition_lefs {}
}
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
set results {}

proc record {check passed text} {
  global results
  dict lappend results $check $passed
  puts [format "%-4s %-12s %s" [expr {$passed ? "ok" : "FAIL"}] $check $text]
}

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Buffers and inverters of any kind, clock inverters included, which repair
# also takes for data
proc is_repeater {inst} {
  return [regexp {BUF|INV|^HB} [[$inst getMaster] getName]]
}

# Input pins reached from a net through buffers and inverters, and whether a
# port is reached
proc loads_through_repeaters {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Port behind a pin, traced back through buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [is_repeater [$candidate getInst]]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_utilization {} {
  global target_utilization utilization_margin
  set figures [core_utilization]
  set percent [dict get $figures percent]
  if {$target_utilization eq ""} {
    record utilization 1 "no target at this level"
    return
  }
  set target  [expr {100.0 * $target_utilization}]
  record utilization [expr {abs($percent - $target) <= $utilization_margin}] \
    [format "floorplan %.2f%% against %.1f%% +- %.1f" $percent $target $utilization_margin]
}

proc check_macros {} {
  global macro_plan
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  # The flow moves a macro by up to 0.144 um to put its pin edge on track.
  set tolerance [expr {0.15 * $dbu}]
  foreach {pattern x_edge y_edge orientation} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      record macros 0 "[llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    lassign $x_edge x_side x_distance
    lassign $y_edge y_side y_distance
    set dx [expr {$x_side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set dy [expr {$y_side eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    set placed [expr {abs($dx - $x_distance * $dbu) <= $tolerance && abs($dy - $y_distance * $dbu) <= $tolerance}]
    set turned [expr {[$inst getOrient] eq $orientation}]
    record macros [expr {$placed && $turned}] [format "%s %s, %s um from %s, %s um from %s" \
      [plain_name [$inst getName]] [$inst getOrient] [microns $dx] $x_side [microns $dy] $y_side]
  }
}

proc check_pins {} {
  global pin_plan
  set counts {}
  set wrong 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set planned ""
    set best 0
    foreach {prefix edge} $pin_plan {
      if {[string match "${prefix}*" $name] && [string length $prefix] > $best} {
        set planned $edge
        set best [string length $prefix]
      }
    }
    set actual [pin_edge $bterm]
    if {$planned eq "" || $actual ne $planned} {
      incr wrong
      if {$wrong <= 10} {
        record pins 0 "$name on the $actual edge, planned [expr {$planned eq {} ? {none} : $planned}]"
      }
    } else {
      dict incr counts $planned
    }
  }
  record pins [expr {$wrong == 0}] "$wrong ports off their planned edge; [join [lmap {edge count} $counts {string cat $count " " $edge}] {, }]"
}

proc check_chains {} {
  global scan_domains first_stage_pattern
  set block [ord::get_db_block]
  set scan_flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
        incr spares
      } else {
        dict set scan_flops [$inst getName] 0
      }
    }
  }

  set chains 0
  set expected 0
  dict for {clock bits} $scan_domains {
    foreach bit $bits {
      incr expected
      set bterm [$block findBTerm "scan_in\[$bit\]"]
      set net [$bterm getNet]
      set length 0
      set ended ""
      set crossings 0
      set last ""
      while {$length <= [dict size $scan_flops]} {
        lassign [loads_through_repeaters $net] pins ports
        set next ""
        foreach pin $pins {
          if {[[$pin getMTerm] getName] eq "SI"} {
            set next [$pin getInst]
          }
        }
        if {$next eq ""} {
          foreach port $ports {
            if {[string match scan_out* $port]} {
              set ended $port
            }
          }
          break
        }
        dict set scan_flops [$next getName] 1
        incr length
        incr crossings [expr {[clock_source [$next findITerm CLK]] ne $clock}]
        set last [plain_name [$next getName]]
        set net [[$next findITerm QN] getNet]
      }
      set first_stage_end [expr {$first_stage_pattern ne "" && [string match $first_stage_pattern $last]}]
      set complete [expr {$ended ne "" && $length > 0 && $crossings == 0 && !$first_stage_end}]
      if {$complete} {
        incr chains
      }
      record chains $complete [format "scan_in\[%d\] on %s: %d flops to %s, %d on another clock%s" \
        $bit $clock $length [expr {$ended eq {} ? {no scan output} : $ended}] $crossings \
        [expr {$first_stage_end ? ", ends on a synchronizer's first stage" : ""}]]
    }
  }
  set loose 0
  dict for {name used} $scan_flops {
    incr loose [expr {!$used}]
  }
  record chains [expr {$chains == $expected && $loose == 0}] \
    "$chains of $expected chains complete, [dict size $scan_flops] scan flops, $loose on no chain, $spares spare flops off the chains"

  set enabled 0
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDF* $master] && ![regexp {^spare_\d+_\d+_} [$inst getName]]) || [string match ICG* $master]} {
      if {[source_port [$inst findITerm SE]] eq "scan_en"} {
        incr enabled
      } else {
        incr missing
      }
    }
  }
  record chains [expr {$missing == 0 && $enabled > 0}] "$enabled SE pins on scan_en, $missing elsewhere"
}

proc check_layers {} {
  global top_layer top_supply_layer signal_layers clock_layers
  set top [layer_number $top_layer]
  set supply_top [layer_number $top_supply_layer]
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set upper [lindex [split $range -] end]
    record layers [expr {[layer_number $upper] <= $top}] "$kind routing $range, top layer $top_layer"
  }

  set above 0
  set supply_above 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$supply} {
          incr supply_above [expr {$level > $supply_top}]
        } else {
          incr above [expr {$level > $top}]
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
          incr supply_above
        }
      }
    }
  }
  record layers [expr {$supply_above == 0}] "$supply_above supply pin or strap shapes above $top_supply_layer"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
        incr above
      }
    }
  }
  record layers [expr {$above == 0}] "$above pin or wire shapes above $top_layer"
}

proc check_keepouts {} {
  global macro_halo macro_masters pin_strip_width
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo  [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]

    set hard 0
    set strip 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      set density [$blockage getMaxDensity]
      if {$density > 0 && $density < 100} {
        if {[$b xMax] >= $x0 - $dbu && [$b xMin] <= $x1 + $dbu && [$b yMax] >= $y0 - $dbu && [$b yMin] <= $y1 + $dbu} {
          set strip 1
        }
      } elseif {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
        set hard 1
      }
    }

    set rows 0
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
        incr rows
      }
    }
    set needs_strip [expr {[[$inst getMaster] getName] in $macro_masters && $pin_strip_width > 0}]
    record keepouts [expr {$hard && $rows == 0 && ($strip || !$needs_strip)}] [format \
      "%s: keep-out %s, %d rows inside it, pin strip %s" [plain_name [$inst getName]] \
      [expr {$hard ? "present" : "missing"}] $rows \
      [expr {$needs_strip ? ($strip ? "present" : "missing") : "not needed"}]]
  }
}

proc run_checks {} {
  check_macros
  check_pins
  check_chains
  check_layers
  check_keepouts
}

# ----------------------------------------------------------------------------
# Floorplan stage, then the placed layout
# ----------------------------------------------------------------------------
read_physical_libraries [concat [macro_lefs $macro_masters] $partition_lefs]

# Self-test: the placed layout is damaged in six ways, and every check must
# fail on it.
if {$self_test} {
  read_def $::env(PLACED_DEF)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Logic cells are removed until the utilization lies twice the margin below
  # the target. Flops, gates and repeaters stay, so that the chain checks
  # see only the cut below.
  set core [$block getCoreArea]
  set excess [expr {[dict get [core_utilization] percent] - 100.0 * $target_utilization + 2.0 * $utilization_margin}]
  set removable [expr {$excess / 100 * [$core dx] * [$core dy]}]
  set removed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || $removed >= $removable} {
      continue
    }
    if {[regexp {^(SDF|ICG|TIE)} [$master getName]] || [is_repeater $inst]} {
      continue
    }
    set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
  }
  set macro [lindex [lsearch -all -inline -not -exact [lmap inst [$block getInsts] \
    {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] 0]
  $macro setPlacementStatus PLACED
  $macro setOrient [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
  $macro setPlacementStatus FIRM

  set port [lindex [ports_by_prefix [lindex $pin_plan 0]] 0]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set die  [$block getDieArea]
  set box  [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMin] + 2 * $dbu}] [$die yMin] \
    [expr {[$die xMin] + 2 * $dbu + [$layer getWidth]}] [expr {[$die yMin] + $dbu / 2}]

  set first [lindex [dict get [lindex [dict values $scan_domains] 0]] 0]
  foreach iterm [[[$block findBTerm "scan_in\[$first\]"] getNet] getITerms] {
    $iterm disconnect
  }

  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }

  set upper [[ord::get_db_tech] findRoutingLayer [expr {[layer_number $top_layer] + 1}]]
  odb::dbBox_create $bpin $upper [$die xMin] [$die yMin] [expr {[$die xMin] + $dbu}] [expr {[$die yMin] + $dbu}]

  puts "\nDamaged layout: cells removed, macro turned, $port moved, chain $first cut, a keep-out removed, a pin on [$upper getName]"
  check_utilization
  run_checks

  set missed {}
  foreach check {utilization macros pins chains layers keepouts} {
    if {![dict exists $results $check] || 0 ni [dict get $results $check]} {
      lappend missed $check
    }
  }
  if {[llength $missed] > 0} {
    puts "self-test FAILED: no failure seen in [join $missed {, }]"
    exit 1
  }
  puts "self-test passed: every check failed on the damaged layout"
  exit 0
}

read_def $::env(FLOORPLAN_DEF)
check_utilization
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
run_checks

set failed 0
dict for {check outcomes} $results {
  incr failed [expr {0 in $outcomes}]
}
if {$failed > 0} {
  puts "check_floorplan: $level FAILED in $failed checks"
  exit 1
}
puts "check_floorplan: $level passed"
