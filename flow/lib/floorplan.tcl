# ============================================================================
# floorplan.tcl   Outline sizing, macro placement and keep-outs
# ============================================================================

# Standard cell and macro area of the linked netlist, in um2
proc netlist_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Flops of the netlist that the scan swap replaces, and the area that the
# swap adds, in um2
proc scan_swap_area {flop_prefix scan_prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set flops 0
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "${flop_prefix}_ASAP7_75t_*" [$master getName]]} {
      continue
    }
    set vt [lindex [split [$master getName] _] end]
    set scan_master [[ord::get_db] findMaster "${scan_prefix}_ASAP7_75t_${vt}"]
    set added [expr {$added + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flops
  }
  return [list $flops $added]
}

# Die and core of a partition whose core height is fixed. The width is the
# given number of sites, the outline of RTL freeze, and the outline rule's
# width is reported beside it. The rows come in pairs so that both edges
# carry the same rail.
proc partition_outline {utilization height margin flop_prefix scan_prefix sites} {
  global site_name report_dir
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set site_w [expr {double([$site getWidth]) / $dbu}]
  set row_h  [expr {double([$site getHeight]) / $dbu}]

  # Outline rule: the core holds the synthesized cells, every flop counted at
  # the area of the scan flop that replaces it, and the macros, at the
  # target utilization.
  #   core area = (cell area + flops x (scan flop - flop) + macro area) / utilization
  lassign [netlist_area] cells macros
  lassign [scan_swap_area $flop_prefix $scan_prefix] flops added
  set core_area [expr {($cells + $added + $macros) / $utilization}]

  set rows       [expr {2 * int($height / $row_h / 2 + 1e-6)}]
  set core_h     [expr {$rows * $row_h}]
  set rule_sites [expr {int(ceil($core_area / $core_h / $site_w))}]
  set core_w     [expr {$sites * $site_w}]

  set lines {}
  lappend lines [format "%-28s %10.1f um2" "synthesized cell area" $cells]
  lappend lines [format "%-28s %10.1f um2  (%d flops)" "added by the scan swap" $added $flops]
  lappend lines [format "%-28s %10.1f um2" "macro area" $macros]
  lappend lines [format "%-28s %10.1f um2" "sum" [expr {$cells + $added + $macros}]]
  lappend lines [format "%-28s %10.2f" "target utilization" $utilization]
  lappend lines [format "%-28s %10.1f um2" "core area, sum / target" $core_area]
  lappend lines [format "%-28s %10.3f x %.3f um (%d rows, %d sites)" "core by the rule" \
    [expr {$rule_sites * $site_w}] $core_h $rows $rule_sites]
  lappend lines [format "%-28s %10.2f %%" "utilization at the outline" \
    [expr {100.0 * ($cells + $added + $macros) / ($core_w * $core_h)}]]
  lappend lines [format "%-28s %10.3f x %.3f um (%d rows, %d sites)" "core" $core_w $core_h $rows $sites]
  lappend lines [format "%-28s %10.3f x %.3f um" "die" [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]]
  set text [join $lines \n]
  puts $text
  set file [open $report_dir/floorplan.outline.rpt w]
  puts $file $text
  close $file

  set die_w [expr {$core_w + 2 * $margin}]
  set die_h [expr {$core_h + 2 * $margin}]
  initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
}

# Macro whose name, without the escapes of the netlist, matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro at a distance (um) from one vertical and one horizontal core
# edge, such as {east 0} {north 42}. The height is kept on the M4 grid, on
# which the macro pins lie.
proc place_macro_from_edges {inst x_edge y_edge orientation} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  lassign $x_edge x_side x_distance
  lassign $y_edge y_side y_distance
  if {$x_side eq "west"} {
    set x [expr {double([$core xMin]) / $dbu + $x_distance}]
  } else {
    set x [expr {double([$core xMax]) / $dbu - $x_distance - $width}]
  }
  if {$y_side eq "south"} {
    set y [expr {double([$core yMin]) / $dbu + $y_distance}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  } else {
    set y [expr {double([$core yMax]) / $dbu - $y_distance - $height}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  }

  # The pin edge keeps a fixed place against the M3 and M5 tracks, whose
  # pitches repeat every 0.144 um. Elsewhere the router reached some pins
  # from inside the macro, beside the supply bars that start 48 nm within
  # it, and left spacing faults. The shift is under 0.144 um, away from the
  # edge that the plan names.
  set period 0.144
  if {$orientation in {R0 MX}} {
    set edge $x
    set phase 0.084
  } else {
    set edge [expr {$x + $width}]
    set phase 0.080
  }
  set steps [expr {($edge - $phase) / $period}]
  set steps [expr {$x_side eq "east" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  set x [expr {$x + $phase + $steps * $period - $edge}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Edge of a placed macro on which its signal pins lie
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    dict incr sums west  [expr {[$pin xMin] - [$box xMin] < 100}]
    dict incr sums east  [expr {[$box xMax] - [$pin xMax] < 100}]
    dict incr sums south [expr {[$pin yMin] - [$box yMin] < 100}]
    dict incr sums north [expr {[$box yMax] - [$pin yMax] < 100}]
  }
  set best west
  dict for {edge count} $sums {
    if {$count > [dict get $sums $best]} {
      set best $edge
    }
  }
  return $best
}

# Partial blockage over a box, split around the fixed cells (taps and end
# caps) inside it, because the detailed placer rejects fixed cells under a
# blockage. Vertical strips are split across x, horizontal ones across y.
proc add_partial_blockage {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lappend taken [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
  }
  set low  [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  set start $low
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $span from to
    if {$from > $start} {
      if {$vertical} {
        set partial [odb::dbBlockage_create $block $start $y0 $from $y1]
      } else {
        set partial [odb::dbBlockage_create $block $x0 $start $x1 $from]
      }
      $partial setMaxDensity $density
    }
    set start [expr {max($start, $to)}]
  }
}

# A hard keep-out around every macro, and a strip of limited density on the
# pin edge for the hold buffers of the macro inputs. Run after the taps: the
# strip is split around them.
proc add_macro_keepouts {halo strip density} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set h [expr {round($halo * $dbu)}]
  set s [expr {round(($halo + $strip) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $h, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $h, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $h, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $h, [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    if {$strip <= 0} {
      continue
    }

    switch [macro_pin_edge $inst] {
      west  { set strip_box [list [expr {[$box xMin] - $s}] $y0 $x0 $y1] }
      east  { set strip_box [list $x1 $y0 [expr {[$box xMax] + $s}] $y1] }
      south { set strip_box [list $x0 [expr {[$box yMin] - $s}] $x1 $y0] }
      north { set strip_box [list $x0 $y1 $x1 [expr {[$box yMax] + $s}]] }
    }
    lassign $strip_box sx0 sy0 sx1 sy1
    set sx0 [expr {max($sx0, [$core xMin])}]
    set sy0 [expr {max($sy0, [$core yMin])}]
    set sx1 [expr {min($sx1, [$core xMax])}]
    set sy1 [expr {min($sy1, [$core yMax])}]
    if {$sx1 > $sx0 && $sy1 > $sy0} {
      add_partial_blockage $sx0 $sy0 $sx1 $sy1 $density
    }
  }
}
