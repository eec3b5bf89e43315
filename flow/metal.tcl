# ============================================================================
# metal.tcl   Metal-only changes on the spare cells of a base
# ============================================================================

# Nets whose pins a change touched, each routed again
set eco_nets [dict create]

# A spare taken into use leaves the repair's reach no longer
proc eco_use_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  $inst setDoNotTouch 0
}

# Moves one pin to a net, which is made if it is new
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::eco_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  dict set ::eco_nets $net_name 1
}

# The wires of every touched net are taken off and laid again from the
# incremental global routes. Nets left without a driver or sink lose their
# wires and stay empty.
proc eco_route {top_layer} {
  global report_dir
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  puts "eco: $count nets routed again"
  detailed_route -output_drc $report_dir/metal_route.drc \
    -bottom_routing_layer M2 -top_routing_layer $top_layer
}

# Every instance and its place, to show that the change moved no cell
proc placement_digest {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $rows]
}

# Worst paths through the patch's own nets at each corner
proc report_patch_paths {} {
  global report_dir
  set nets [get_nets -quiet eco_*]
  set file $report_dir/metal_paths.rpt
  report_checks -path_delay max -through $nets -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -through $nets -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
}
