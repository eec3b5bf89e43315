# ============================================================================
# eco.tcl   Staging buffer timing repair on the routed database
# ============================================================================

foreach library {database reports eco scan} {
  source flow/lib/$library.tcl
}
source flow/wde_stage/setup.tcl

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
# router's patches. A round starts below 5 ps of setup slack or half the
# hold margin, since sign-off reads a few ps apart from the flow.
#
# The round also strengthens the enable repeaters that drive long nets:
# one such net of 118 um left 7 enable pins at 330 ps of slew at SS in
# sign-off, against the limit of 320 ps.
set long_repeaters [long_enable_repeaters scan_en $enable_long_span $enable_strong_buffer]
if {[llength $long_repeaters] || ![timing_met 5 [expr {$hold_margin / 2.0}]]} {
  eco_repair_round 10 $hold_margin $top_layer $fill_cells \
    [list strengthen_enable_repeaters $long_repeaters $enable_strong_buffer]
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
