# ============================================================================
# setup.tcl   Staging buffer layout settings
# ============================================================================

set design_name   wde_stage
set macro_masters {fakeram_256x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The buffer spans the top's core height: a lane die (128.52 um) and the two
# corridors of 30 um, less this outline's own margins, in whole row pairs.
set target_utilization  0.56
set utilization_margin  1.0
set core_height         186.30
set core_margin         1.08

# Core width of RTL freeze, in sites. The outline and pins are kept for
# every later release, and the outline rule's width is only reported.
set core_sites          2259

set macro_halo          1.0
set pin_strip_width     4.0
set pin_strip_density   50

# Corridor band on the west edge that holds the write ports
set corridor_height     30.0

# Bank j is buffer j / 4 and slot j % 4. Each tier holds one slot of both
# buffers, so the matrix-engine slice of a slot leaves its own tier. Within a
# bank the low half is mirrored so that both halves face the bank's channel.
set macro_width    16.72
set macro_height   42.0
set channel_width  14.0
set bank_width     [expr {2 * $macro_width + $channel_width}]

# The two bank columns stand 0.288 um apart, since the pin edges move by up
# to 0.144 um onto their track places. Tiers stand 0.48 um apart: where they
# abutted, the router could not reach the top pin of each lower macro
# without breaking M4 spacing to the macro above.
set bank_gap       0.288
set tier_gap       0.48

set macro_plan {}
for {set bank 0} {$bank < 8} {incr bank} {
  set tier   [expr {$bank % 4}]
  set column [expr {$bank / 4}]
  set north  [expr {(3 - $tier) * ($macro_height + $tier_gap)}]
  set east   [expr {(1 - $column) * ($bank_width + $bank_gap)}]
  lappend macro_plan "*g_bank\\\[$bank\\\]*u_low" \
    [list east [expr {$east + $macro_width + $channel_width}]] [list north $north] MY
  lappend macro_plan "*g_bank\\\[$bank\\\]*u_high" \
    [list east $east] [list north $north] R0
}

# Port prefix, edge
set pin_plan {
  wr_          west
  buf_go       west
  ctl_         west
  sts_         west
  core_clk     west
  core_rst_n   west
  scan_        west
  me_          east
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set macro_clock_pins  {clk}

# Each bank clock buffer is fed two levels above the input of the nearest
# register leaf. At the leaf, the macros' 50 ps hold time took more hold
# buffers than repair may add (20% of the cells); two levels up halve them.
set macro_clock_plan  {clk 2}
set macro_clock_buffer BUFx8_ASAP7_75t_R

set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The input registers of the lane write ports sit 20 ps or more from the
# mean clock arrival, against which the port budgets count. Sign-off picks
# the reference register at each corner alone, and read hold on these ports
# up to 20 ps worse than the flow, which sees both corners at once.
set hold_margin 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6
set top_supply_layer M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_domains         {core_clk {0 1 2 3}}

# Enable repeaters whose net spans more than this (um) take the stronger
# cell on the routed database
set enable_long_span     80.0
set enable_strong_buffer BUFx6f_ASAP7_75t_R
set first_stage_pattern  ""

# Once the tree is built, the chains are ordered leaf by leaf; a step to a
# leaf that sees the clock later is priced as this much more distance, in
# um a ps.
set chain_leaf_penalty   2.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands on a grid of this pitch (um, x and y), kept clear of the core's
# sides where the port buffers stand and of the macros' keep-outs. In six
# rows an island is narrow enough for the 4 um that the bank channels keep
# free between their pin strips.
set spare_pitch        {20.0 20.0}
set spare_rows         6
set spare_edge_margin  6.0
set spare_keepout      0.8

# A spare flop joins the clock leaf of a register within this reach (um),
# and is taken out where there is none.
set spare_clocks       core_clk
set spare_clock_reach  20.0
