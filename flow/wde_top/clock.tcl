# ============================================================================
# clock.tcl   Top clock tree and timing repair
# ============================================================================

foreach library {database reports clock scan spares} {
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

# The partitions' clock pins are built apart (flow/lib/clock.tcl): the tree
# balances the top's own registers alone, and each partition is then fed
# through a branch of its own, timed against its view.
set branches {}
foreach {inst_name pin_name} $partition_clock_branches {
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  lappend branches [detach_partition_clock_pin $inst_name $pin_name] \
    [lsearch -inline -glob [dict get $partition_libs slow] */${master}_slow.lib]
}

# The skew bound keeps the builder from trading skew for slack, which the
# port budgets at the lane edges cannot absorb. Up to 50 ps it let the
# builder pad the top's registers less: their late mean at SS on estimated
# wires came 29 ps earlier than at 30 ps.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -max_skew $clock_max_skew

# Port budgets count from the arrival at the registers, which only exists
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_partition_clock_branches $branches core_clk core_clk 1.05 $clock_branch_buffer $clock_branch_delay \
  $clock_branch_offsets $clock_branch_tolerance

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# The islands are laid once the tree is built, so that the tree is the one
# that the logic alone gives, and the legalizer moves the cells under them
# aside. Laid before placement, they changed the partitions' trees by a
# level and moved their latency by up to 60 ps. On the tree, the far
# islands' flops made the top's registers 150 ps later.
place_spare_islands $spare_mix $spare_rows $spare_pitch $spare_edge_margin $spare_keepout
if {$spare_strip_islands > 0} {
  place_strip_spare_islands $spare_mix $spare_strip_rows $spare_strip_islands $spare_strip_column
}
attach_spare_flops $spare_clocks $spare_clock_reach $spare_flop_feed
tie_spare_inputs
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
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
