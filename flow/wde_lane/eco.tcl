# ============================================================================
# eco.tcl   Lane timing repair on the routed database
# ============================================================================

foreach library {database reports eco} {
  source flow/lib/$library.tcl
}
source flow/wde_lane/setup.tcl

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
# router's patches. A round starts below 5 ps of setup slack, or 2 ps of
# hold slack under the margin: sign-off reads hold up to about 3 ps below
# the flow, and the release asks 5 ps of it.
if {![timing_met 5 [expr {$hold_margin - 2.0}]]} {
  eco_repair_round 10 $hold_margin $top_layer $fill_cells
}

# ----------------------------------------------------------------------------
# Final database, netlist and timing
# ----------------------------------------------------------------------------
# Cells added after the power grid (macro clock buffers, repair and hold
# buffers) get their supply pins here.
global_connect
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $layout_dir/final.v
extract_routed_parasitics $layout_dir/final.spef
report_utilization final
report_stage_timing final
timing_met 5 [expr {$hold_margin / 2.0}]
