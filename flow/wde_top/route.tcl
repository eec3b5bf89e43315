# ============================================================================
# route.tcl   Top global and detailed routing
# ============================================================================

foreach library {database reports} {
  source flow/lib/$library.tcl
}
source flow/wde_top/setup.tcl

read_timing_libraries slow $partition_libs
load_stage clock $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route.drc -bottom_routing_layer M2 -top_routing_layer $top_layer
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing route
save_stage route
