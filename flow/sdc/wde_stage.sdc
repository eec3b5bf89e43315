# ============================================================================
# wde_stage.sdc   Staging buffer partition constraints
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
  default { error "wde_stage.sdc: unknown mode $mode" }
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

# The bank macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Clock ports too. A timing view must be written without the clock's driver,
# which set_input_transition 0 on the clock port overrides.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {buf_go sts_* scan_out*}]
set_load 3 [get_ports -filter "direction == output" me_*]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Each minimum delay is the shortest arrival that the built top gives at FF,
# less 15 ps or more for the spread between builds, as the bus plan derives it.

# Lane write ports and buffer permission, west edge
set_input_delay  {*}$core -max 650 [get_ports wr_*]
set_input_delay  {*}$core -min   0 [get_ports wr_*]
set_output_delay {*}$core -max 650 [get_ports buf_go*]
set_output_delay {*}$core -min   0 [get_ports buf_go*]

# Tile tags, flush, abort and status from the top
set_input_delay  {*}$core -max 600 [get_ports ctl_*]
set_input_delay  {*}$core -min   0 [get_ports ctl_*]
set_output_delay {*}$core -max 600 [get_ports sts_tile_done]
set_output_delay {*}$core -min   0 [get_ports sts_tile_done]

# Matrix-engine port, east edge. The top's own budget at its ports, plus the
# top's port buffers and its later clock, which the built top measures.
set me_in  [get_ports -filter "direction == input"  me_*]
set me_out [get_ports -filter "direction == output" me_*]
set_input_delay  {*}$core -max 550 $me_in
set_input_delay  {*}$core -min -40 $me_in
set_output_delay {*}$core -max 600 $me_out
set_output_delay {*}$core -min -30 $me_out

# Reset, taken from the top's reset pipeline register
set_input_delay  {*}$core -max 400 [get_ports core_rst_n]
set_input_delay  {*}$core -min  65 [get_ports core_rst_n]

# Scan chains
set_input_delay  {*}$core -max 600 [get_ports scan_in*]
set_input_delay  {*}$core -min -30 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min -30 [get_ports scan_out*]
