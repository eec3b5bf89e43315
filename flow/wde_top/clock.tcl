# ============================================================================
# clock.tcl   Top clock tree and timing repair
# ============================================================================

foreach library {database reports} {
  source flow/lib/$library.tcl
}
source flow/wde_top/setup.tcl

read_timing_libraries {slow fast}
load_stage place $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The skew bound keeps the builder from trading skew for slack, which the
# port budgets at the lane edges cannot absorb.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -max_skew 30

# Port budgets count from the arrival at the registers, which only exists
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_utilization clock
report_stage_timing clock
save_stage clock
