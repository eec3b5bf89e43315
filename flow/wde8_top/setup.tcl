# ============================================================================
# setup.tcl   Eight-stream top layout settings
# ============================================================================

set design_name       wde8_top
set macro_masters     {}
set partition_masters {wde8_lane wde_stage}

# Abstracts of the routed partitions, and their timing views, one Liberty
# file a corner. They lie beside the top's own layout folder.
set partition_dir  build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set partition_dir [file dirname $::env(LAYOUT_DIR)]
}
set partition_lefs [lmap master $partition_masters {string cat $partition_dir/$master/$master.lef}]
set partition_libs {}
foreach corner {slow fast} {
  dict set partition_libs $corner \
    [lmap master $partition_masters {string cat $partition_dir/$master/${master}_$corner.lib}]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die follows from the partitions. Block origins lie on a 0.192 um grid,
# which holds whole M4, M5, M6 and M7 pitches, so partition pins land on the
# top's tracks; the core lies on whole rows and sites.
set block_grid        0.192
set row_height        0.27
set site_width        0.054
set die_margin        2.16
set corridor_height   30.0
set west_strip_width  40.0
set east_strip_width  2.0
set channel_width     6.0
set lane_count        4

# The top's own utilization is set by the partitions, so no target applies.
set target_utilization  {}
set utilization_margin  {}

# Half a channel of keep-out on every side of a partition leaves the
# channels without rows, so they carry no cells of the top.
set macro_halo          [expr {$channel_width / 2}]
set pin_strip_width     0

lassign [lef_size [lindex $partition_lefs 0]] lane_width lane_height
lassign [lef_size [lindex $partition_lefs 1]] stage_width stage_height

proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Positions from the core's south-west corner, west to east: the west strip,
# four lanes between the corridors, the staging buffer over the full core
# height, then the east strip.
set core_x0 $die_margin
set core_y0 $die_margin
set lane_y  [round_up [expr {$core_y0 + $corridor_height}] $block_grid]
set stage_y [round_up $core_y0 $block_grid]

set macro_plan {}
set x [round_up [expr {$core_x0 + $west_strip_width + $channel_width}] $block_grid]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend macro_plan u_lane$lane \
    [list west [expr {$x - $core_x0}]] [list south [expr {$lane_y - $core_y0}]] R0
  set x [round_up [expr {$x + $lane_width + $channel_width}] $block_grid]
}
lappend macro_plan u_stage [list west [expr {$x - $core_x0}]] [list south [expr {$stage_y - $core_y0}]] R0

# The east strip lies beyond the staging buffer's keep-out, so the
# matrix-engine port buffers sit between its pins and the east edge.
set core_width  [round_up [expr {$x + $stage_width + $macro_halo + $east_strip_width - $core_x0}] $site_width]
set core_height [round_up [expr {max($lane_y + $lane_height + $corridor_height, $stage_y + $stage_height) - $core_y0}] $row_height]

# Port prefix, edge
set pin_plan {
  axi_         west
  rt_          north
  ahb_         north
  irq          north
  fab_         north
  me_          east
  core_clk     south
  core_rst_n   south
  scan_        south
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Instance and clock pin of each partition fed through a branch of its own,
# with the cells of that branch: one beside the root and one beside the
# pin, and delay buffers between them
# Every partition: the builder balances the top's own registers alone, and
# each partition's registers are then put beside them through the
# partition's branch. Left on the built tree, the lanes came 13 to 26 ps
# after the top's registers at SS with the skew bound of 50 ps below.
set partition_clock_branches {
  u_lane0 core_clk
  u_lane1 core_clk
  u_lane2 core_clk
  u_lane3 core_clk
  u_stage core_clk
}

# Skew bound of the top's tree (ps)
set clock_max_skew 50
set clock_branch_buffer BUFx8_ASAP7_75t_R
set clock_branch_delay  BUFx4_ASAP7_75t_R

# On the routed top each branch is timed again when its late arrival at SS
# lies further than this from its target (ps), with smaller delay buffers.
# On the placed top a pin that comes late by less than this, fed straight
# from the root, delays the top's tree no further.
set clock_branch_tolerance 3
set clock_branch_retune    BUFx2_ASAP7_75t_R

# Whole delay buffers left lane 2 13 ps before its target and lanes 0 and 1
# 16 and 22 ps after theirs on run r20's routed top, and lane 2's scan
# outputs kept 1.7 ps of their minimum budget at FF. The branch buffers are
# therefore resized after the retune until each pin lies within the trim
# tolerance of its target (ps).
set clock_branch_trim_masters {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
}
set clock_branch_trim_tolerance 1.5

# Each lane's target is set this much earlier (ps, late arrival at SS). The
# timing of the branches on the routed top counts the changed nets without
# wires, and the target takes the pin's late arrival against the registers'
# mean: with no offset every lane came 13 to 25 ps after the top's
# registers in the flat timing at SS (run r14, build D). With 20 ps for each
# lane, lane 2 came 19 ps before them at FF, and its scan outputs missed
# their minimum budget by 0.1 ps in sign-off's extraction (build E), so lane
# 2 has 5 ps. Offsets fitted to each lane's error of build E moved the
# branches by whole buffers and left lane 0 54 ps early (build F). The
# staging buffer has none: its branch is at its shortest, and an earlier
# target put a delay buffer at the root of the top's tree, which made the
# whole tree 68 ps later.
# With release 2.0's offsets, lane 0's in_credit came 23.7 ps under its
# minimum budget of -20 ps in the flat timing at SS: lane 0 runs 19 ps ahead
# of the top's registers and its credit flop feeds a top register 77 ps
# later. Lane 0 therefore has 5 ps, as lane 2 does.
# On run r23's first top, whose credit register of lane 1 stands beside the
# lane's pin, lane 1's in_credit came 13.8 ps under the same budget at FF.
# Lane 1 therefore has no offset, which left it 10.0 ps of room.
set clock_branch_offsets {u_lane0 -5 u_lane1 0 u_lane2 -5 u_lane3 -20}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set hold_margin 10

# Sign-off read a path from a partition's output 5.6 ps under the flow at FF
# in run r23, and the other paths about 3 ps under it.
set partition_hold_extra 6
set partition_hold_cell  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set top_layer      M7
set top_supply_layer M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 19 belong to the partitions; the top's own registers take
# three chains on core_clk and one on fab_clk. A synchronizer's first stage
# never ends a chain.
set scan_domains         {core_clk {20 21 22} fab_clk {23}}
set first_stage_pattern  {*.meta*}

# Once the tree is built, the chains are ordered leaf by leaf; a step to a
# leaf that sees the clock later is priced as this much more distance, in
# um a ps.
set chain_leaf_penalty   2.0

# Enable repeaters whose net spans more than this (um) take the stronger
# cell on the routed database
set enable_long_span     80.0
set enable_strong_buffer BUFx6f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands on a grid of this pitch (um, x and y), each in three rows, kept
# clear of the core's sides where the port buffers stand and of the macros'
# keep-outs
set spare_pitch        {20.0 37.0}
set spare_rows         3
set spare_edge_margin  6.0
set spare_keepout      2.0

# Flop k of an island takes clock k of the list where a register of that
# clock lies within reach (um), and the first clock otherwise.
set spare_clocks       {core_clk fab_clk}
set spare_clock_reach  20.0

# Five islands of ten rows stand in the east strip among the matrix-engine
# port buffers (row C10); they take the column after the grid's 24. A flop
# with no register of its clock within reach hangs on a clock buffer of its
# island, fed by a tap buffer on the tree (flow/lib/spares.tcl). On the tree
# itself the far islands' flops made the top's registers 150 ps later, and
# without the tap buffer the long wires made them 115 ps later. A feed
# longer than the span (um) takes repeaters: unrepeated, the 300 um to the
# strip's islands slowed the edge to 460 ps at SS, against 320 ps. With
# BUFx12 taps the tree's loads made the top's registers 12 ps later and
# repair added 145 more hold buffers than with BUFx4 taps.
set spare_strip_islands  5
set spare_strip_rows     10
set spare_strip_column   24
set spare_flop_feed      {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R 100.0}

# Fixes here may be larger than in the partitions, so the top's islands
# carry more gates.
set spare_mix {
  inv    INVx2_ASAP7_75t_R     4
  buf    BUFx4f_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R   6
  nor2   NOR2x1_ASAP7_75t_R    4
  aoi21  AOI21x1_ASAP7_75t_R   2
  oai21  OAI21x1_ASAP7_75t_R   2
  aoi22  AOI22x1_ASAP7_75t_R   1
  oai22  OAI22x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R    1
  xnor2  XNOR2x1_ASAP7_75t_R   1
  mux2   AO22x1_ASAP7_75t_R    4
  flop   SDFHx1_ASAP7_75t_R    2
  tie    TIELOx1_ASAP7_75t_R   1
}
