# ============================================================================
# setup.tcl   Eight-stream lane layout settings
# ============================================================================

set design_name   wde8_lane
set macro_masters {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Each lane's core is 512 rows (138.24 um) high, so that four lanes in a row
# between the 30 um corridors, the west strip and the staging buffer's
# column make a die of about 2.4 to 1. The width follows from the outline
# rule at the target utilization.
set target_utilization  0.56
set utilization_margin  1.0
set core_height         138.24
set core_margin         1.08

# Core width in sites, from the outline rule
set core_sites          1286

# Keep-out around each macro, and a strip of half density along its pin
# edge for the hold buffers that the macro inputs need later
set macro_halo          1.0
set pin_strip_width     4.0
set pin_strip_density   50

# Instance pattern, distance from a vertical and a horizontal core edge (um),
# orientation
set macro_plan {
  *u_fifo*u_low   {west 0}  {north 0}  MY
  *u_fifo*u_high  {east 0}  {north 0}  R0
}

# Port prefix, edge
set pin_plan {
  in_          north
  ctl_         north
  sts_         north
  out_         south
  buf_go       south
  core_clk     south
  core_rst_n   south
  scan_        south
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set macro_clock_pins  {wclk rclk}

# Each macro clock buffer is fed this many levels above the input of the
# nearest register leaf. Both sides are clocked early because the macro's
# 50 ps hold time would otherwise take buffers on every data input. The
# write side has setup to spare, and the read data gains what the read
# address loses.
set macro_clock_plan  {wclk 2 rclk 1}
set macro_clock_buffer BUFx8_ASAP7_75t_R

set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set hold_margin 10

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
set first_stage_pattern  ""

# Once the tree is built, the chains are ordered leaf by leaf; a step to a
# leaf that sees the clock later is priced as this much more distance, in
# um a ps.
set chain_leaf_penalty   2.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands on a grid of this pitch (um, x and y), each in three rows, kept
# clear of the core's sides where the port buffers stand and of the macros'
# keep-outs
set spare_pitch        {20.0 20.0}
set spare_rows         3
set spare_edge_margin  6.0
set spare_keepout      2.0

# A spare flop joins the clock leaf of a register within this reach (um),
# and is taken out where there is none.
set spare_clocks       core_clk
set spare_clock_reach  20.0
