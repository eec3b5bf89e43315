# ============================================================================
# eco.tcl   Lane changes on the routed database
# ============================================================================

foreach library {database reports} {
  source flow/lib/$library.tcl
}
source flow/wde_lane/setup.tcl

read_timing_libraries slow [macro_libs $macro_masters]
load_stage route $::env(SDC)
set_propagated_clock [all_clocks]

# No change is made yet: the routed database becomes the final one.
report_stage_timing final
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $layout_dir/final.v
