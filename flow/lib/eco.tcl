# ============================================================================
# eco.tcl   Timing repair rounds on a routed database
# ============================================================================

# Placement and master of every instance, to find what a repair changed
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $snapshot
}

# Signal nets of the instances that are new, moved, turned or resized
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# One repair round on the routed database. The wires of each net whose pins
# changed are taken off, so that the router lays them again from the
# incremental global routes. All other nets keep their wires. A level may
# give edits of its own, which run ahead of the repair.
proc eco_repair_round {setup_margin hold_margin top_layer fill_cells {edits ""}} {
  remove_fillers
  set before [placement_snapshot]

  global_route -start_incremental
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  eco_route_changes $before $top_layer $fill_cells
}

# Legalizes the cells that an edit added or moved since the snapshot and
# routes their nets again, inside an incremental global route
proc eco_route_changes {before top_layer fill_cells} {
  global report_dir
  detailed_placement
  set nets [changed_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [llength $nets] nets routed again"

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/eco_route.drc \
    -bottom_routing_layer M2 -top_routing_layer $top_layer
  check_placement -verbose
}

# Setup and hold each at or above the margin at every corner
proc timing_met {setup_margin hold_margin} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "eco: worst setup slack %.1f, worst hold slack %.1f" $setup $hold]
  return [expr {$setup >= $setup_margin && $hold >= $hold_margin}]
}
