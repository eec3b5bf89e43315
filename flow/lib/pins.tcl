# ============================================================================
# pins.tcl   Ports by prefix, placed on die edges
# ============================================================================

# Ports whose names start with any of the prefixes, in bus order
proc ports_by_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Track positions on a layer between two die coordinates (um), leaving out
# tracks that a supply wire of the same layer crosses at the die edge.
proc free_tracks {layer_name from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set lower [expr {round($from * $dbu)}]
  set upper [expr {round($to * $dbu)}]
  set free {}
  foreach track $tracks {
    if {$track < $lower || $track > $upper} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track + $half > [lindex $span 0] && $track - $half < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Spread ports evenly over the free tracks of one or more layers between two
# positions along an edge (um from the die's south or west edge). The tracks
# of all the layers are taken in order of position, so neighbouring ports
# alternate between layers.
proc place_port_row {ports edge layers from to} {
  if {[llength $ports] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  set slots {}
  foreach layer $layers {
    foreach track [free_tracks $layer $from $to] {
      lappend slots [list $track $layer]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "[llength $slots] tracks on $layers between $from and $to um for $count ports"
  }

  set step [expr {double([llength $slots]) / $count}]
  set depth [expr {0.5 * $dbu}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * $step)}]] track layer
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    switch $edge {
      north { set location [list $track [expr {[$die yMax] - $depth / 2}]] }
      south { set location [list $track [expr {[$die yMin] + $depth / 2}]] }
      east  { set location [list [expr {[$die xMax] - $depth / 2}] $track] }
      west  { set location [list [expr {[$die xMin] + $depth / 2}] $track] }
    }
    if {$edge in {north south}} {
      set size [list [expr {$width / double($dbu)}] 0.5]
    } else {
      set size [list 0.5 [expr {$width / double($dbu)}]]
    }
    place_pin -pin_name $port -layer $layer -placed_status \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -pin_size $size
    incr index
  }
  puts [format "%-4d ports on the %s edge, %s, %.2f to %.2f um" $count $edge $layers $from $to]
}

# Which edge of the die a port's pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box xMin] == [$die xMin]} { return west }
    }
  }
  return none
}
