# ============================================================================
# setup.tcl   Decoder lane layout settings
# ============================================================================

set design_name   wde_lane
set macro_masters {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height is fixed so that the lanes fit between the top's corridors; the
# width follows from the cell and macro area at the target utilization.
set target_utilization  0.56
set utilization_margin  1.0
set core_height         120.0
set core_margin         1.08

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
