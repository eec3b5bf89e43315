# ============================================================================
# eco.tcl   Top timing repair on the routed database
# ============================================================================

foreach library {database reports clock scan eco} {
  source flow/lib/$library.tcl
}
source flow/wde_top/setup.tcl

read_timing_libraries {slow fast}
load_stage route $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $timing_corners {
  read_spef -corner $corner $layout_dir/route.spef
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# One round at most, on the parasitics extracted after routing. A second
# round would start from a database that extraction has stripped of the
# router's patches. A round starts below 5 ps of setup slack or below the
# hold margin, since sign-off read the top's hold about 3 ps under the flow.
#
# The same round times the partitions' clock branches again on the
# extracted wires (flow/lib/clock.tcl), and runs also when a branch lies
# further than its tolerance from its target.
#
# It also strengthens the enable repeaters that drive long nets. On release
# 2.0's placement a BUFx2 of the enable tree drove 19 flops over 124 um, and
# sign-off read 443 ps of slew at SS on their SE pins, against 320 ps.
set long_repeaters [long_enable_repeaters scan_en $enable_long_span $enable_strong_buffer]
set branches {}
foreach {inst_name pin_name} $partition_clock_branches {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  lappend branches $inst_name [lsearch -inline -glob [dict get $partition_libs slow] */${master}_slow.lib]
}
set edits [list [list retune_partition_clock_branches $branches core_clk 1.05 $clock_branch_retune $clock_branch_offsets]]
if {[llength $clock_branch_trim_masters]} {
  lappend edits [list trim_partition_clock_branches $branches core_clk 1.05 $clock_branch_trim_masters \
    $clock_branch_trim_tolerance $clock_branch_offsets]
}
lappend edits [list strengthen_enable_repeaters $long_repeaters $enable_strong_buffer]

set off_target [branches_off_target $branches core_clk 1.05 $clock_branch_tolerance $clock_branch_offsets]
if {$off_target || [llength $long_repeaters] || ![timing_met 5 $hold_margin]} {
  eco_repair_round 10 $hold_margin $top_layer $fill_cells [join $edits \n]
}

# ----------------------------------------------------------------------------
# Final database, netlist and timing
# ----------------------------------------------------------------------------
# Cells added after the power grid (macro clock buffers, repair and hold
# buffers) get their supply pins here.
proc write_final {} {
  global layout_dir
  global_connect
  save_stage final
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $layout_dir/final.v
  extract_routed_parasitics $layout_dir/final.spef
}

write_final

# ----------------------------------------------------------------------------
# Hold at partition outputs
# ----------------------------------------------------------------------------

# A path from a partition's output starts on the partition's short clock
# branch and shares little of the top's deeper tree, which sign-off's
# extraction reads slower than the flow's, so such a path loses more hold in
# sign-off than the others. On the extracted wires, each endpoint fed by a
# partition output that keeps less than the margin and the extra gets one
# buffer in front of it, and the final database is written again.
set pad_target  [expr {$hold_margin + $partition_hold_extra}]
set outputs     [get_pins -of_objects [get_cells -filter "ref_name =~ wde*"] -filter "direction == output"]
set short_paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $pad_target]
puts "eco: [llength $short_paths] endpoints fed by partitions under $pad_target ps of hold"

if {[llength $short_paths]} {
  remove_fillers
  set before [placement_snapshot]
  global_route -start_incremental
  foreach path $short_paths {
    set endpoint [get_property $path endpoint]
    puts [format "eco: hold pad before %s at %.1f ps" [get_full_name $endpoint] [get_property $path slack]]
    insert_buffer -buffer_cell $partition_hold_cell -load_pins $endpoint \
      -buffer_name partition_hold -net_name partition_hold
  }
  eco_route_changes $before $top_layer $fill_cells
  write_final
}

report_utilization final
report_stage_timing final
timing_met 5 [expr {$hold_margin / 2.0}]
