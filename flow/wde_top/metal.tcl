# ============================================================================
# metal.tcl   Top metal-only change on the release 1.2 base
# ============================================================================

foreach library {database reports} {
  source flow/lib/$library.tcl
}
source flow/metal.tcl
source flow/wde_top/setup.tcl

read_timing_libraries {slow fast}
read_db $::env(BASE_LAYOUT)/final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set cells_before [placement_digest]

# ----------------------------------------------------------------------------
# Spare cells into the logic
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(PATCH)
eco_route $top_layer
check_antennas -report_file $report_dir/metal_antenna.rpt

# The base's filler cells stay, since no cell moved or changed
if {[placement_digest] ne $cells_before} {
  error "eco: the change moved, added or resized a cell"
}

# ----------------------------------------------------------------------------
# Final database, netlist and timing
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $layout_dir/final.v
extract_routed_parasitics $layout_dir/final.spef
report_stage_timing final
report_patch_paths
