# ============================================================================
# wde_top.sdc   Top-level constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

switch -- $mode {
  func    { set core_period  1000 ; set fab_period  2500 ; set scan_enable 0 }
  shift   { set core_period 10000 ; set fab_period 10000 ; set scan_enable 1 }
  default { error "wde_top.sdc: unknown mode $mode" }
}

# ----------------------------------------------------------------------------
# core_clk and fab_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

# Scan enable is a mode pin, constant within each mode
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Clock ports too. A timing view must be written without the clock's driver,
# which set_input_transition 0 on the clock port overrides.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {axi_* rt_* irq ahb_* scan_out*}]
set_load 3 [get_ports -filter "direction == output" me_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab  [at_mean_arrival fab_clk]

# AXI4 read master, west edge
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core -max 550 $axi_in
set_input_delay  {*}$core -min   0 $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min   0 $axi_out

# Router link, north edge
set rt_in  [get_ports -filter "direction == input"  rt_*]
set rt_out [get_ports -filter "direction == output" rt_*]
set_input_delay  {*}$core -max 450 $rt_in
set_input_delay  {*}$core -min   0 $rt_in
set_output_delay {*}$core -max 450 $rt_out
set_output_delay {*}$core -min   0 $rt_out

# Matrix-engine port and tile handshake, east edge
set me_in  [get_ports -filter "direction == input"  me_*]
set me_out [get_ports -filter "direction == output" me_*]
set_input_delay  {*}$core -max 400 $me_in
set_input_delay  {*}$core -min   0 $me_in
set_output_delay {*}$core -max 400 $me_out
set_output_delay {*}$core -min   0 $me_out

# AHB-Lite slave and interrupt on fab_clk, north edge
set ahb_in  [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay  {*}$fab -max 1100 $ahb_in
set_input_delay  {*}$fab -min    0 $ahb_in
set_output_delay {*}$fab -max 1100 $ahb_out
set_output_delay {*}$fab -min    0 $ahb_out

# Scan chains: 0 to 22 on core_clk, 23 on fab_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min   0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out
set_input_delay  {*}$fab  -max 400 [get_ports {scan_in[23]}]
set_input_delay  {*}$fab  -min   0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab  -max 400 [get_ports {scan_out[23]}]
set_output_delay {*}$fab  -min   0 [get_ports {scan_out[23]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The raw reset ports reach only the first stage of their synchronizers and the
# gates that drop the AXI and router handshakes at once. They are asynchronous,
# so they get a bound of one core period in place of a clocked budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# core_clk and fab_clk are asynchronous, and every crossing enters a two-flop
# synchronizer or a toggle handshake. One core period keeps the bits of a
# quasi-static field within one cycle of the receiving clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Same bound from the fabric side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
