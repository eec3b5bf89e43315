# ============================================================================
# wde_lane.sdc   Decoder lane partition constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

switch -- $mode {
  func    { set core_period  1000 ; set scan_enable 0 }
  shift   { set core_period 10000 ; set scan_enable 1 }
  default { error "wde_lane.sdc: unknown mode $mode" }
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Scan enable is a mode pin, constant within each mode
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The FIFO macro has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Clock ports too. A timing view must be written without the clock's driver,
# which set_input_transition 0 on the clock port overrides.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Each minimum delay is the shortest arrival that the built top gives at FF,
# less 15 ps or more for the spread between builds, as the bus plan derives it.

# Read words and credits, north edge
set_input_delay  {*}$core -max 600 [get_ports {in_valid in_data*}]
set_input_delay  {*}$core -min  10 [get_ports {in_valid in_data*}]
set_output_delay {*}$core -max 600 [get_ports in_credit]
set_output_delay {*}$core -min -20 [get_ports in_credit]

# Output words and buffer permission, south edge
set_output_delay {*}$core -max 650 [get_ports out_*]
set_output_delay {*}$core -min   0 [get_ports out_*]
set_input_delay  {*}$core -max 650 [get_ports buf_go]
set_input_delay  {*}$core -min  25 [get_ports buf_go]

# Flush and status, north edge
set_input_delay  {*}$core -max 600 [get_ports ctl_flush]
set_input_delay  {*}$core -min  35 [get_ports ctl_flush]
set_output_delay {*}$core -max 600 [get_ports sts_code_error]
set_output_delay {*}$core -min   0 [get_ports sts_code_error]

# Reset, taken from the top's reset pipeline register
set_input_delay  {*}$core -max 400 [get_ports core_rst_n]
set_input_delay  {*}$core -min  10 [get_ports core_rst_n]

# Scan chains
set_input_delay  {*}$core -max 650 [get_ports scan_in*]
set_input_delay  {*}$core -min -20 [get_ports scan_in*]
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min -15 [get_ports scan_out*]
