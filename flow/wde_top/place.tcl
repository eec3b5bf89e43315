# ============================================================================
# place.tcl   Top scan insertion and placement
# ============================================================================

foreach library {database reports scan} {
  source flow/lib/$library.tcl
}
source flow/wde_top/setup.tcl

read_timing_libraries slow
load_stage floorplan $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement, then chains by location
# ----------------------------------------------------------------------------
set place_density 0.65
global_placement -density $place_density

# Chains follow bands of 20 rows.
set chain_band     5.4
stitch_scan_chains $scan_domains scan_in scan_out $scan_flop $chain_band $first_stage_pattern

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density

# The enable tree is built on the final placement, since timing-driven
# placement moves the flops by tens of um and buffers the enable for its
# fanout on the way. What still hangs on the port is grouped 16 loads a
# buffer within 30 um, under a stronger root.
set enable_fanout  16
set enable_span    30.0
set enable_buffer  BUFx4_ASAP7_75t_R
set enable_root    BUFx12_ASAP7_75t_R
build_scan_enable_tree scan_en $enable_fanout $enable_span $enable_buffer $enable_root
global_connect

estimate_parasitics -placement
foreach tie_pin [tie_cell_pins] {
  repair_tie_fanout -separation 2.0 $tie_pin
}

# Each switching port gets a buffer of its own, so the drive and load that
# the port budgets assume meet one cell. The matrix-engine port buffers
# land in the east strip, beside the staging buffer's pins.
buffer_ports -inputs -outputs

# The enable is constant in both modes, so repair passes its nets by. Its
# case analysis is lifted for this repair of slew and wire length, and its
# repeaters are then kept as they are.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
keep_scan_enable_tree scan_en

# The repair above can leave a first-level enable repeater with its input
# open (three of them on the run of r07, which sign-off's structure check
# found). Such inputs are tied back to the enable port's net.
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_enable_buffer_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL"} {
    $input connect $enable_net
    puts "scan: [$inst getName] input tied to scan_en"
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_utilization place
report_stage_timing place
save_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $layout_dir/place.v
