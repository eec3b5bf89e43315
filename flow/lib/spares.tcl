# ============================================================================
# spares.tcl   Spare-cell islands for metal-only changes
# ============================================================================

# Spare instances are named spare_<column>_<row>_<kind><index>, and each
# island's tie cell and tie net spare_<column>_<row>_tie.
proc is_spare {name} {
  return [regexp {^spare_\d+_\d+_} $name]
}

proc is_spare_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Island shape
# ----------------------------------------------------------------------------

# The island's cells as {master name} pairs in the rows that they take,
# widest first, each to the shortest row
proc spare_island_rows {mix rows} {
  set db [ord::get_db]
  set cells {}
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [$master getWidth] $master ${kind}_$index]
    }
  }
  set widths [lrepeat $rows 0]
  set members [lrepeat $rows {}]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    set shortest 0
    for {set row 1} {$row < $rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 0]}]
    set row_cells [lindex $members $shortest]
    lappend row_cells [lrange $cell 1 2]
    lset members $shortest $row_cells
  }
  return [list [tcl::mathfunc::max {*}$widths] $members]
}

# ----------------------------------------------------------------------------
# Free room on the rows
# ----------------------------------------------------------------------------

# Macros and placement blockages, grown by the keep-out, as boxes
proc spare_obstacles {margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Row segments and fixed cells (taps, placed islands), keyed by row bottom
proc spare_row_map {} {
  global spare_rows_at spare_fixed_at
  set block [ord::get_db_block]
  array unset spare_rows_at
  array unset spare_fixed_at
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows_at([$box yMin]) [list [$box xMin] [$box xMax] $row]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spare_fixed_at([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Row under an island row from x0 to x1 at y, or "" where the row is missing
# or a fixed cell stands in the way
proc spare_free_row {x0 x1 y} {
  global spare_rows_at spare_fixed_at
  if {![info exists spare_rows_at($y)]} {
    return ""
  }
  set found ""
  foreach segment $spare_rows_at($y) {
    lassign $segment start end row
    if {$start <= $x0 && $x1 <= $end} {
      set found $row
    }
  }
  if {$found ne "" && [info exists spare_fixed_at($y)]} {
    foreach interval $spare_fixed_at($y) {
      lassign $interval start end
      if {$start < $x1 && $x0 < $end} {
        return ""
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Islands on a regular grid over the core. Each grid point takes the nearest
# free place within half a pitch: rows under the whole island, no fixed cell,
# macro or blockage within the keep-out, and the edge margin kept to the
# core's sides, where the port buffers stand. A point with no such place, on
# a macro or a partition, has no island. Returns the islands as
# {name x y row_list} with their rows' cells, unconnected.
proc place_spare_islands {mix rows pitch edge_margin keepout} {
  global spare_fixed_at
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign $pitch pitch_x pitch_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set edge    [expr {round($edge_margin * $dbu)}]

  lassign [spare_island_rows $mix $rows] width members
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {$rows * $row_height}]
  set obstacles [spare_obstacles [expr {round($keepout * $dbu)}]]
  spare_row_map

  # Offsets within half a pitch, nearest first, on whole rows and sites
  set offsets {}
  set step_x [expr {4 * $site_width}]
  set step_y [expr {2 * $row_height}]
  for {set dy [expr {-$pitch_y / 2 / $step_y}]} {$dy * $step_y <= $pitch_y / 2} {incr dy} {
    for {set dx [expr {-$pitch_x / 2 / $step_x}]} {$dx * $step_x <= $pitch_x / 2} {incr dx} {
      set x [expr {$dx * $step_x}]
      set y [expr {$dy * $step_y}]
      lappend offsets [list [expr {abs($x) + abs($y)}] $x $y]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set columns   [expr {max(1, round(double([$core dx]) / $pitch_x))}]
  set grid_rows [expr {max(1, round(double([$core dy]) / $pitch_y))}]
  set islands {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set center_x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
      set center_y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $grid_rows)}]
      set chosen ""
      foreach offset $offsets {
        lassign $offset distance dx dy
        set x0 [expr {$center_x + $dx - $width / 2}]
        set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
        set y0 [expr {[$core yMin] + ($center_y + $dy - $height / 2 - [$core yMin]) / $row_height * $row_height}]
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        if {$x0 < [$core xMin] + $edge || $x1 > [$core xMax] - $edge ||
            $y0 < [$core yMin] + $edge || $y1 > [$core yMax] - $edge} {
          continue
        }
        set box [list $x0 $y0 $x1 $y1]
        set clear 1
        foreach obstacle $obstacles {
          if {[boxes_overlap $box $obstacle]} {
            set clear 0
            break
          }
        }
        foreach island $islands {
          lassign $island - other_x other_y
          if {abs($other_x - ($x0 + $x1) / 2) < $pitch_x / 2 && abs($other_y - ($y0 + $y1) / 2) < $pitch_y / 2} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set island_rows {}
        for {set row 0} {$row < $rows} {incr row} {
          set found [spare_free_row $x0 $x1 [expr {$y0 + $row * $row_height}]]
          if {$found eq ""} {
            set clear 0
            break
          }
          lappend island_rows $found
        }
        if {$clear} {
          set chosen [list $x0 $y0 $island_rows]
          break
        }
      }
      if {$chosen eq ""} {
        continue
      }

      # Cells side by side from the island's west edge, in each row's
      # orientation, and fixed there for the rest of the flow
      lassign $chosen x0 y0 island_rows
      set name [format "spare_%02d_%02d" $i $j]
      for {set row 0} {$row < $rows} {incr row} {
        set x $x0
        set y [expr {$y0 + $row * $row_height}]
        foreach cell [lindex $members $row] {
          lassign $cell master kind
          set inst [odb::dbInst_create $block $master "${name}_$kind"]
          $inst setOrient [[lindex $island_rows $row] getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set x [expr {$x + [$master getWidth]}]
        }
        lappend spare_fixed_at($y) [list $x0 $x]
      }
      lappend islands [list $name [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
    }
  }
  puts [format "spares: %d islands on a grid of %d by %d, %.2f by %.2f um each" \
    [llength $islands] $columns $grid_rows [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  return $islands
}

# Islands in a strip along the core's east side, too narrow for the grid's
# islands: the same mix in more rows, one island to each equal share of the
# strip's height, each at the free place nearest its share's centre. The
# islands take the grid column given, after the grid's own. The strip begins
# at the macros' keep-out, so no further margin is kept from them.
proc place_strip_spare_islands {mix rows count column} {
  global spare_fixed_at
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign [spare_island_rows $mix $rows] width members
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {$rows * $row_height}]
  set obstacles [spare_obstacles 0]
  spare_row_map

  set islands {}
  for {set j 0} {$j < $count} {incr j} {
    set center_y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $count)}]
    set chosen ""
    for {set step 0} {$step < [$core dy] / $row_height && $chosen eq ""} {incr step} {
      foreach sign {1 -1} {
        set y0 [expr {[$core yMin] + ($center_y - $height / 2 - [$core yMin]) / $row_height * $row_height \
          + $sign * $step * $row_height}]
        if {$y0 < [$core yMin] || $y0 + $height > [$core yMax]} {
          continue
        }
        # West from the core's east side, a site at a time, past the taps
        for {set shift 0} {$shift < 16 && $chosen eq ""} {incr shift} {
          set x1 [expr {[$core xMax] - $shift * $site_width}]
          set x0 [expr {[$core xMin] + ($x1 - $width - [$core xMin]) / $site_width * $site_width}]
          set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
          set clear 1
          foreach obstacle $obstacles {
            if {[boxes_overlap $box $obstacle]} {
              set clear 0
              break
            }
          }
          set island_rows {}
          for {set row 0} {$row < $rows && $clear} {incr row} {
            set found [spare_free_row $x0 [expr {$x0 + $width}] [expr {$y0 + $row * $row_height}]]
            if {$found eq ""} {
              set clear 0
            }
            lappend island_rows $found
          }
          if {$clear} {
            set chosen [list $x0 $y0 $island_rows]
          }
        }
        if {$chosen ne "" || $step == 0} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      error "spares: no room for strip island $j"
    }
    lassign $chosen x0 y0 island_rows
    set name [format "spare_%02d_%02d" $column $j]
    for {set row 0} {$row < $rows} {incr row} {
      set x $x0
      set y [expr {$y0 + $row * $row_height}]
      foreach cell [lindex $members $row] {
        lassign $cell master kind
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        $inst setOrient [[lindex $island_rows $row] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
      }
      lappend spare_fixed_at($y) [list $x0 $x]
    }
    lappend islands [list $name [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
  }
  puts [format "spares: %d strip islands in column %d, %.2f by %.2f um each" \
    [llength $islands] $column [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  return $islands
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Nearest of a list of {x y net} to a point, as {net distance}
proc nearest_net {items x y} {
  set best ""
  set best_distance 0
  foreach item $items {
    lassign $item item_x item_y net
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Clock pins of the registers on a clock's ungated leaves, each as
# {x y net}
proc leaf_registers {clock_port} {
  set registers {}
  foreach net [buffered_leaf_nets [[[ord::get_db_block] findBTerm $clock_port] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" && ![is_spare [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $net]
      }
    }
  }
  return $registers
}

# Each spare flop's clock pin joins the ungated leaf of the nearest
# register, so that it sees the clock of the logic round it. Flop k of an
# island takes clock k of the list, counted round, where that clock has a
# register within reach (um), and the first clock otherwise. Where no
# register lies within reach, as along the top's corridors, the flop is
# taken out: a longer wire slowed the clock edge at its pin past sign-off's
# limit and delayed the leaf's own registers. With feed masters given (tap
# and island buffer), such a flop stays and hangs on a clock buffer in its
# island instead (spare_feed_buffer). The enable pin is tied with the data and
# shift inputs, since on the top's enable nets the spares' load slowed two
# scan flops' enable edges past the slew limit.
proc attach_spare_flops {clock_ports reach {feed_master ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set leaves {}
  foreach clock_port $clock_ports {
    set registers [leaf_registers $clock_port]
    if {![llength $registers]} {
      error "spares: no register on an ungated leaf of $clock_port"
    }
    dict set leaves $clock_port $registers
  }

  set counts {}
  set removed {}
  set farthest 0
  foreach inst [$block getInsts] {
    if {![is_spare [$inst getName]] || ![is_spare_flop $inst]} {
      continue
    }
    regexp {_(\d+)$} [$inst getName] -> index
    lassign [$inst getLocation] x y
    set clock_port [lindex $clock_ports [expr {$index % [llength $clock_ports]}]]
    lassign [nearest_net [dict get $leaves $clock_port] $x $y] net distance
    if {$distance > $reach && $clock_port ne [lindex $clock_ports 0]} {
      set clock_port [lindex $clock_ports 0]
      lassign [nearest_net [dict get $leaves $clock_port] $x $y] net distance
    }
    if {$distance > $reach && $feed_master ne ""} {
      regexp {^(spare_\d+_\d+)_} [$inst getName] -> island
      dict lappend fed [list $island $clock_port] $inst
      continue
    }
    if {$distance > $reach} {
      lappend removed $inst
      continue
    }
    [$inst findITerm CLK] connect $net
    dict incr counts $clock_port
    set farthest [expr {max($farthest, $distance)}]
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  puts [format "spares: flops %s, the farthest %.1f um from a register of its leaf; %d flops taken out, out of reach" \
    [join [lmap {clock count} $counts {string cat $count " on " $clock}] ", "] [expr {double($farthest) / $dbu}] \
    [llength $removed]]
  if {[info exists fed]} {
    dict for {key flops} $fed {
      lassign $key island clock_port
      spare_feed_buffer $island $clock_port $flops {*}$feed_master
    }
  }
}

# The flops of one island and clock on a buffer of their own at the island,
# fed through a tap buffer beside the driver of a tree net, so that the tree
# carries only a pin and a short stub and the tap buffer drives the long
# wire. The tap stands on the net that drives the leaf buffer nearest to the
# island or on a net above it, whichever brings the flops nearest the mean
# arrival of the registers.
proc spare_feed_buffer {island clock_port flops tap_master island_master span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [[lindex $flops 0] getLocation] x y
  set best ""
  foreach leaf [buffered_leaf_nets [[$block findBTerm $clock_port] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]] || [is_spare [$driver getName]]} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $driver $distance]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no leaf buffer on $clock_port for island $island"
  }
  lassign $best leaf_driver distance
  set name ${island}_clock_[string map {_clk ""} $clock_port]
  set parent [[$leaf_driver findITerm A] getNet]
  set tap [new_clock_buffer $tap_master ${name}_tap {*}[tap_place $parent] $parent]
  set buffer [new_clock_buffer $island_master $name $x $y [[$tap findITerm Y] getNet]]
  spare_feed_repeaters $tap $buffer $tap_master [expr {round($span * $dbu)}]
  set net [[$buffer findITerm Y] getNet]
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }

  # Each clock has the name of its port. Every net from the leaf's parent
  # up to the root is tried, and the tap stays on the one that brings the
  # flops nearest the registers' mean.
  set mean [top_register_late_mean $clock_port]
  set pin_name [[lindex $flops 0] getName]/CLK
  set candidates [list $parent]
  while {1} {
    set driver [net_driver [lindex $candidates end]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {[net_driver $upper] eq ""} {
      break
    }
    lappend candidates $upper
  }
  set best ""
  set level 0
  foreach candidate $candidates {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $candidate
    $tap setLocation {*}[tap_place $candidate]
    spare_feed_repeaters $tap $buffer $tap_master [expr {round($span * $dbu)}]
    set arrival [pin_late_arrival $pin_name]
    if {$best eq "" || abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
      set best [list $candidate $arrival $level]
    }
    incr level
  }
  lassign $best parent arrival levels
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $parent
  $tap setLocation {*}[tap_place $parent]
  spare_feed_repeaters $tap $buffer $tap_master [expr {round($span * $dbu)}]
  set arrival [pin_late_arrival $pin_name]
  puts [format "spares: %s on %s, %d flops, tap on %s %d levels above the nearest leaf buffer (%.1f um), late arrival %.1f against a mean of %.1f" \
    $name $clock_port [llength $flops] [$parent getName] $levels [expr {double($distance) / $dbu}] $arrival $mean]
}

# Repeaters between the tap and the island's buffer at most span apart
# (DEF units) along the path that runs first in x, then in y, so that no
# wire of the feed is long enough to slow its edge past the slew limit. The
# legalizer moves a repeater that falls on a macro to the nearest row.
proc spare_feed_repeaters {tap buffer master span} {
  set block [ord::get_db_block]
  set name [$buffer getName]
  foreach inst [$block getInsts] {
    if {[string match ${name}_repeater_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set feed [[$tap findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed

  lassign [$tap getLocation] x0 y0
  lassign [$buffer getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set repeater [new_clock_buffer $master ${name}_repeater_$index $x $y $feed]
    set feed [[$repeater findITerm Y] getNet]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Beside the net's driver
proc tap_place {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "spares: no driver on [$net getName]"
  }
  return [$driver getLocation]
}

# Every other input of an island goes to the island's tie cell. The gates
# and ties are kept from every later repair; the flops stay free, since the
# tree builder stops on a clock pin that it may not touch, and a later tree
# build must be able to take them.
proc tie_spare_inputs {} {
  set block [ord::get_db_block]
  set islands {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_spare $name]} {
      regexp {^(spare_\d+_\d+)_} $name -> island
      dict lappend islands $island $inst
    }
  }
  set tied 0
  dict for {island insts} $islands {
    set tie ""
    foreach inst $insts {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set tie $inst
      }
    }
    if {$tie eq ""} {
      error "spares: island $island has no tie cell"
    }
    set net [odb::dbNet_create $block ${island}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
          continue
        }
        $iterm connect $net
        incr tied
      }
      if {![is_spare_flop $inst]} {
        $inst setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
  }
  puts "spares: $tied inputs tied on [dict size $islands] islands"
}
