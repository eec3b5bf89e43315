# ============================================================================
# check_handoff.tcl   Pins and interface paths of a routed level
# ============================================================================

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)
set groups  $::env(GROUPS)
file mkdir $out_dir

# The top is timed with its partitions' views, as in its own flow.
if {[info exists partition_masters]} {
  set partition_libs [dict create $corner \
    [lmap master $partition_masters {string cat build/layout/$master/${master}_$corner.lib}]]
}
read_timing_libraries $corner
read_db $layout_dir/final.odb
set_wire_values

# ----------------------------------------------------------------------------
# Pins of the routed database
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set handle [open $out_dir/pins.txt w]
set die [$block getDieArea]
puts $handle [format "die %.4f %.4f %.4f %.4f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $handle "layers $top_layer $top_supply_layer"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [format "pin %s %s %.4f %.4f %.4f %.4f" \
        [$bterm getName] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Constraints as the views were written
# ----------------------------------------------------------------------------

# The views are written without port drivers, so the paths are timed from
# ideal edges at the ports here too.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set check_sdc $out_dir/check.sdc
set handle [open $check_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $layout_dir/final.spef

# The first timing update may print notes, which must not land in a report.
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Worst paths of each interface
# ----------------------------------------------------------------------------

# Output paths start at a clock. The top's reset ports also reach the AXI and
# router handshakes, through gates that are bound by a maximum delay alone.
set handle [open $out_dir/loads.txt w]
foreach {group pattern} $groups {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  puts "check_handoff: $group has [llength $inputs] inputs and [llength $outputs] outputs"
  if {[llength $inputs]} {
    report_checks -from $inputs -path_delay max -group_path_count 1 -format json > $out_dir/${group}_setup.json
    report_checks -from $inputs -path_delay min -group_path_count 1 -format json > $out_dir/${group}_hold.json
  }
  if {[llength $outputs]} {
    report_checks -from [all_clocks] -to $outputs -path_delay max -group_path_count 1 -format json \
      > $out_dir/${group}_late.json
    report_checks -from [all_clocks] -to $outputs -path_delay min -group_path_count 1 -format json \
      > $out_dir/${group}_early.json
  }
  foreach port $outputs {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    puts $handle [format "%s %.4f" [get_full_name $port] $load]
  }
}
close $handle
puts "check_handoff: done"
