# ============================================================================
# floorplan.tcl   Staging buffer outline, banks, pins, taps and grid
# ============================================================================

foreach library {database floorplan pins reports scan} {
  source flow/lib/$library.tcl
}
source flow/wde_stage/setup.tcl

read_physical_libraries [macro_lefs $macro_masters]
read_timing_libraries slow
load_netlist $::env(NETLIST) $design_name $::env(SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
partition_outline $target_utilization $core_height $core_margin $plain_flop $scan_flop $core_sites
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_to_scan_flops $plain_flop $scan_flop scan_en

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# Four tiers of two banks fill the east of the core from its north edge. The
# standard cells take the strip to the west, the band below the tiers and the
# channel of each bank.
foreach {pattern x_edge y_edge orientation} $macro_plan {
  place_macro_from_edges [find_macro $pattern] $x_edge $y_edge $orientation
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_macro_keepouts $macro_halo $pin_strip_width $pin_strip_density

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name banks -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West edge, within the south corridor: scan, reset and clock lowest, then
# the write ports of lanes 0 to 3, whose buses lie in that order from the
# south edge of the corridor, then tags and status.
set west_ports [ports_by_prefix {scan_ core_rst_n core_clk}]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west_ports "wr_valid\[$lane\]"
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend west_ports "wr_data\[$bit\]"
  }
  lappend west_ports "wr_slot\[[expr {2 * $lane}]\]" "wr_slot\[[expr {2 * $lane + 1}]\]"
  lappend west_ports "wr_last\[$lane\]" "buf_go\[$lane\]"
}
lappend west_ports {*}[ports_by_prefix {ctl_ sts_}]
place_port_row $west_ports west {M4 M6} [expr {$core_y0 + 0.5}] [expr {$corridor_height - 0.5}]

# East edge: each slot's slice of me_data beside its own tier, on M6 over the
# macros; the handshake and tags below the tiers.
for {set slot 0} {$slot < 4} {incr slot} {
  set tier_box [[find_macro "*g_bank\\\[$slot\\\]*u_high"] getBBox]
  set slice {}
  for {set bit [expr {128 * $slot}]} {$bit < 128 * ($slot + 1)} {incr bit} {
    lappend slice "me_data\[$bit\]"
  }
  place_port_row $slice east M6 \
    [expr {double([$tier_box yMin]) / $dbu + 0.5}] [expr {double([$tier_box yMax]) / $dbu - 0.5}]
}
set lowest_box [[find_macro "*g_bank\\\[0\\\]*u_high"] getBBox]
set lowest_tier [expr {double([$lowest_box yMin]) / $dbu}]
place_port_row [lsearch -all -inline -not [ports_by_prefix me_] me_data*] east {M4 M6} \
  [expr {$core_y0 + 0.5}] [expr {$lowest_tier - $macro_halo}]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_utilization floorplan
save_stage floorplan
