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

# Outline targets of the derivative (Architecture Plan, section 9): the die's
# aspect, the staging buffer at the south end of the east column, 30 um
# corridors, channels of at most 12 um, the spare islands' share of the core
# and the clock port at the south centre.
set outline_targets {
  wde8_lane {
    spare_share_pct 2.0
  }
  wde8_top {
    aspect          {2.3 2.5}
    corridor        30.0
    channel_max     12.0
    spare_share_pct 2.0
    clock_port      core_clk
    clock_offset    5.0
    stage           u_stage
    stage_pins      {wr_* buf_go*}
    pins_as         wde_top
  }
}
set targets [expr {[dict exists $outline_targets $level] ? [dict get $outline_targets $level] : {}}]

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

# Port behind a pin, traced back through buffers and inverters. The top's
# scan enable tree is up to 18 repeaters deep on the placed layout, so the
# trace goes as far as 64.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Partitions of the top, west to east, as {name x0 y0 x1 y1} in um
proc partition_boxes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [plain_name [$inst getName]] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return [lsort -real -index 1 $boxes]
}

proc core_box {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
}

proc check_aspect {} {
  global targets
  set die [[ord::get_db_block] getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $targets aspect] low high
  record aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "die %s x %s um, aspect %.3f, planned %.1f to %.1f" [microns [$die dx]] [microns [$die dy]] $aspect $low $high]
}

proc check_stage {} {
  global targets block_grid
  set name [dict get $targets stage]
  set boxes [partition_boxes]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set lanes [lsearch -all -inline -not -index 0 $boxes $name]
  set stage [lsearch -inline -index 0 $boxes $name]
  if {$stage eq "" || [llength $lanes] == 0} {
    record stage 0 "no partition $name, or no other partition, among [llength $boxes] partitions"
    return
  }
  lassign $stage - x0 y0 x1 y1
  set east 1
  foreach lane $lanes {
    if {[lindex $lane 3] > $x0} {
      set east 0
    }
  }
  set south [expr {$y0 - $core_y0}]
  record stage [expr {$east && $south >= 0 && $south <= $block_grid}] \
    [format "%s at %.3f to %.3f um by %.3f to %.3f um, %.3f um above the core's south edge, %s of every lane" \
      $name $x0 $x1 $y0 $y1 $south [expr {$east ? "east" : "not east"}]]

  # Its write pins face the south corridor from its west edge.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band_low  $core_y0
  set band_high [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]]
  set inst [[ord::get_db_block] findInst $name]
  set count 0
  set outside {}
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern [dict get $targets stage_pins] {
      incr wanted [string match $pattern $pin]
    }
    if {!$wanted} {
      continue
    }
    incr count
    set box [$iterm getBBox]
    set pin_low  [expr {double([$box yMin]) / $dbu}]
    set pin_high [expr {double([$box yMax]) / $dbu}]
    set low  [expr {min($low, $pin_low)}]
    set high [expr {max($high, $pin_high)}]
    set west_edge [expr {abs(double([$box xMin]) / $dbu - $x0) <= $block_grid}]
    if {$pin_low < $band_low || $pin_high > $band_high || !$west_edge} {
      lappend outside $pin
    }
  }
  record stage [expr {$count > 0 && [llength $outside] == 0}] [format \
    "%d %s pins at y %.3f to %.3f um, %d off the west edge or outside the south corridor's band %.3f to %.3f um%s" \
    $count [join [dict get $targets stage_pins] ", "] $low $high [llength $outside] $band_low $band_high \
    [expr {[llength $outside] ? ", such as [lindex $outside 0]" : ""}]]
}

proc check_corridors {} {
  global targets
  set corridor [dict get $targets corridor]
  set stage [dict get $targets stage]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set lanes [lsearch -all -inline -not -index 0 [partition_boxes] $stage]
  if {[llength $lanes] == 0} {
    record corridors 0 "no lane partition"
    return
  }
  set south [expr {[tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]] - $core_y0}]
  set north [expr {$core_y1 - [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 4}]]}]
  # Lane origins lie on the block grid and the core on whole rows, which
  # may add up to half a micron.
  foreach {side height} [list south $south north $north] {
    record corridors [expr {$height >= $corridor && $height <= $corridor + 0.5}] \
      [format "%s corridor %.3f um high, planned %.1f um" $side $height $corridor]
  }
}

proc check_channels {} {
  global targets
  set limit [dict get $targets channel_max]
  set boxes [partition_boxes]
  set widths {}
  set previous ""
  foreach box $boxes {
    if {$previous ne ""} {
      set width [expr {[lindex $box 1] - [lindex $previous 3]}]
      lappend widths $width
      record channels [expr {$width > 0 && $width <= $limit}] [format "%s to %s: %.3f um, at most %.1f" \
        [lindex $previous 0] [lindex $box 0] $width $limit]
    }
    set previous $box
  }
  if {[llength $widths] == 0} {
    record channels 0 "fewer than two partitions"
  }
}

# The islands that the settings plan take this share of each pitch cell of
# the core, which bounds their share of the whole core. Where the layout
# already holds spares, their share is measured as well.
proc check_spares {} {
  global targets spare_mix spare_pitch
  set limit [dict get $targets spare_share_pct]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set island 0.0
  foreach {kind master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      record spares 0 "no master $master_name for the $kind spares"
      return
    }
    set island [expr {$island + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $spare_pitch pitch_x pitch_y
  set planned [expr {100.0 * $island / ($pitch_x * $pitch_y)}]
  record spares [expr {$planned <= $limit}] [format "islands of %.2f um2 every %g by %g um take at most %.2f%% of the core, against %.1f%%" \
    $island $pitch_x $pitch_y $planned $limit]

  set placed 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
      set master [$inst getMaster]
      set placed [expr {$placed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {$placed > 0} {
    lassign [core_box] x0 y0 x1 y1
    set share [expr {100.0 * $placed / (($x1 - $x0) * ($y1 - $y0))}]
    record spares [expr {$share <= $limit}] [format "spares in the layout: %.1f um2, %.2f%% of the core" $placed $share]
  }
}

proc check_clock_port {} {
  global targets
  set port [dict get $targets clock_port]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    record clock 0 "no pin of $port"
    return
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  set edge [pin_edge $bterm]
  record clock [expr {$edge eq "south" && abs($offset) <= [dict get $targets clock_offset]}] \
    [format "%s on the %s edge, %.3f um from the centre, at most %.1f" $port $edge $offset [dict get $targets clock_offset]]
}

# The derivative's top keeps release 2.0's ports on the same edges, so that
# an integrator takes either product on the same pins.
proc check_pin_plan {} {
  global targets pin_plan
  set other [dict get $targets pins_as]
  set handle [open flow/$other/setup.tcl]
  set text [read $handle]
  close $handle
  if {![regexp {\nset pin_plan \{([^\}]*)\}} $text -> planned]} {
    record pins 0 "no pin plan in flow/$other/setup.tcl"
    return
  }
  set same [expr {[lsort -stride 2 $planned] eq [lsort -stride 2 $pin_plan]}]
  record pins $same "pin plan [expr {$same ? "equal to" : "differs from"}] ${other}'s, [expr {[llength $pin_plan] / 2}] prefixes"
}

proc run_checks {} {
  global targets
  check_macros
  check_pins
  if {[dict exists $targets pins_as]} {
    check_pin_plan
  }
  check_chains
  check_layers
  check_keepouts
  if {[dict exists $targets aspect]} {
    check_aspect
    check_stage
    check_corridors
    check_channels
    check_clock_port
  }
  if {[dict exists $targets spare_share_pct]} {
    check_spares
  }
}

# ----------------------------------------------------------------------------
# Floorplan stage, then the placed layout
# ----------------------------------------------------------------------------
read_physical_libraries [concat [macro_lefs $macro_masters] $partition_lefs]

# Self-test: the placed layout is damaged in every way that a check looks
# for, and every check must fail on it.
if {$self_test} {
  read_def $::env(PLACED_DEF)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set damage   {}
  set expected {macros pins chains layers keepouts}

  # Logic cells are removed until the utilization lies twice the margin below
  # the target. Flops, gates and repeaters stay, so that the chain checks
  # see only the cut below.
  if {$target_utilization ne ""} {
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
    lappend damage "cells removed"
    set expected [linsert $expected 0 utilization]
  }

  # A top's lanes go 6 um south into the south corridor and lane 0 a further
  # 10 um west, and the staging buffer a corridor's height north. A
  # partition's first macro is turned.
  if {[dict exists $targets aspect]} {
    set stage [dict get $targets stage]
    set moves [list $stage 0 [dict get $targets corridor]]
    foreach {name x_edge y_edge orientation} $macro_plan {
      if {$name ne $stage} {
        lappend moves $name [expr {$name eq [lindex $macro_plan 0] ? -10 : 0}] -6
      }
    }
    foreach {name dx dy} $moves {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
      $inst setPlacementStatus FIRM
    }
    lappend damage "partitions moved"
  } else {
    set macro [lindex [lsearch -all -inline -not -exact [lmap inst [$block getInsts] \
      {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] 0]
    $macro setPlacementStatus PLACED
    $macro setOrient [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
    $macro setPlacementStatus FIRM
    lappend damage "macro turned"
  }

  set port [lindex [ports_by_prefix [lindex $pin_plan 0]] 0]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set die  [$block getDieArea]
  set box  [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMin] + 2 * $dbu}] [$die yMin] \
    [expr {[$die xMin] + 2 * $dbu + [$layer getWidth]}] [expr {[$die yMin] + $dbu / 2}]
  lappend damage "$port moved"

  set first [lindex [lindex [dict values $scan_domains] 0] 0]
  foreach iterm [[[$block findBTerm "scan_in\[$first\]"] getNet] getITerms] {
    $iterm disconnect
  }
  lappend damage "chain $first cut"

  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
  lappend damage "a keep-out removed"

  set upper [[ord::get_db_tech] findRoutingLayer [expr {[layer_number $top_layer] + 1}]]
  odb::dbBox_create $bpin $upper [$die xMin] [$die yMin] [expr {[$die xMin] + $dbu}] [expr {[$die yMin] + $dbu}]
  lappend damage "a pin on [$upper getName]"

  # A top's die grows a quarter taller, its clock pin goes 60 um east and its
  # matrix-engine port is planned on the west edge.
  if {[dict exists $targets aspect]} {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 4}]]
    set clock_pin [lindex [[$block findBTerm [dict get $targets clock_port]] getBPins] 0]
    set box [lindex [$clock_pin getBoxes] 0]
    lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $clock_pin $layer [expr {$x0 + 60 * $dbu}] $y0 [expr {$x1 + 60 * $dbu}] $y1
    dict set pin_plan me_ west
    lappend damage "die a quarter taller" "[dict get $targets clock_port] moved" "me_ planned west"
    lappend expected aspect stage corridors channels clock
  }

  # Islands twenty times as large
  if {[dict exists $targets spare_share_pct]} {
    set spare_mix [concat {*}[lmap {kind master count} $spare_mix {list $kind $master [expr {20 * $count}]}]]
    lappend damage "spare islands twenty times as large"
    lappend expected spares
  }

  puts "\nDamaged layout: [join $damage {, }]"
  check_utilization
  run_checks

  set missed {}
  foreach check $expected {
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
