# ============================================================================
# place.tcl   Lane scan insertion and placement
# ============================================================================

foreach library {database reports scan} {
  source flow/lib/$library.tcl
}
source flow/wde_lane/setup.tcl

read_timing_libraries slow [macro_libs $macro_masters]
load_stage floorplan $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_to_scan_flops DFFHQNx1 SDFHx1 scan_en
global_connect

# ----------------------------------------------------------------------------
# First placement, then chains by location
# ----------------------------------------------------------------------------
set place_density 0.65
global_placement -density $place_density

# Chains follow bands of 20 rows; the enable tree drives 24 loads a buffer.
set chain_band     5.4
set enable_fanout  24
set enable_buffer  BUFx4_ASAP7_75t_R
stitch_scan_chains $scan_domains scan_in scan_out SDFHx1 $chain_band $first_stage_pattern
build_scan_enable_tree scan_en $enable_fanout $enable_buffer
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
foreach tie_pin [tie_cell_pins] {
  repair_tie_fanout -separation 2.0 $tie_pin
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_utilization place
report_stage_timing place
save_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $layout_dir/place.v
