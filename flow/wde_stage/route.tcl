# ============================================================================
# route.tcl   Staging buffer global and detailed routing
# ============================================================================

foreach library {database reports} {
  source flow/lib/$library.tcl
}
source flow/wde_stage/setup.tcl

read_timing_libraries {slow fast}
load_stage clock $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# Sign-off times the extracted layout a few ps apart from the flow, so
# setup is repaired to a margin of its own.
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# The pin strips in the bank channels are partial blockages, which the filler
# step leaves empty, and an empty stretch cuts a row's n-well off its taps.
# The blockages have served placement and are removed before the fill.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $report_dir/route.drc \
  -bottom_routing_layer M2 -top_routing_layer $top_layer
check_antennas -report_file $report_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Save, then time the extracted wires
# ----------------------------------------------------------------------------
save_stage route
extract_routed_parasitics $layout_dir/route.spef
report_utilization route
report_stage_timing route
