# ============================================================================
# clock.tcl   Lane clock tree and timing repair
# ============================================================================

foreach library {database reports clock scan spares} {
  source flow/lib/$library.tcl
}
source flow/wde_lane/setup.tcl

read_timing_libraries {slow fast}
load_stage place $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set macro_clocks [detach_macro_clock_pins $macro_clock_pins]

# The skew bound keeps the builder from trading skew for slack, which the
# port budgets at the partition edges cannot absorb.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -max_skew 30

attach_macro_clock_pins $macro_clocks $macro_clock_plan $macro_clock_buffer

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# The islands are laid once the tree is built, so that the tree is the one
# that the logic alone gives, and the legalizer moves the cells under them
# aside. Laid before placement, they changed the partitions' trees by a
# level and moved their latency by up to 60 ps.
place_spare_islands $spare_mix $spare_rows $spare_pitch $spare_edge_margin $spare_keepout
attach_spare_flops $spare_clocks $spare_clock_reach
tie_spare_inputs
detailed_placement

# Port budgets count from the arrival at the registers, which only exists
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Chains ordered along the tree, each keeping its flops
restitch_scan_chains_by_leaf $scan_domains scan_in scan_out $scan_flop $first_stage_pattern $chain_leaf_penalty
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
