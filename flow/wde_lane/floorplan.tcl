# ============================================================================
# floorplan.tcl   Lane outline, macros, pins, taps and power grid
# ============================================================================

foreach library {database floorplan pins reports scan} {
  source flow/lib/$library.tcl
}
source flow/wde_lane/setup.tcl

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
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_to_scan_flops $plain_flop $scan_flop scan_en

# ----------------------------------------------------------------------------
# FIFO macros
# ----------------------------------------------------------------------------

# Both halves sit in the north corners with their pins facing the middle,
# where the input register and the read side of the FIFO are placed.
foreach {pattern x_edge y_edge orientation} $macro_plan {
  place_macro_from_edges [find_macro $pattern] $x_edge $y_edge $orientation
}

set macro_width [expr {double([[[find_macro [lindex $macro_plan 0]] getMaster] getWidth]) / $dbu}]
set inner_x0 [expr {$core_x0 + $macro_width + $macro_halo}]
set inner_x1 [expr {$core_x1 - $macro_width - $macro_halo}]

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

# M5 and M6 straps run over the macros and meet their M4 supply bars; the
# M6 straps are the partition's supply pins. Over the macros the M5 straps
# stand five times as dense, because the core pitch
# left 0.77% of static drop at the FIFO macro against the 0.5% share.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name fifo -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid fifo -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Input words enter between the FIFO macros; output words, clock, reset and
# scan leave on the south edge, with the clock at its centre.
set centre [expr {($core_x0 + $core_x1) / 2}]
place_port_row [ports_by_prefix {in_ ctl_ sts_}] north M5 $inner_x0 $inner_x1
place_port_row [ports_by_prefix {out_ buf_go}]   south M5 [expr {$core_x0 + 1}] [expr {$centre - 1}]
place_port_row [ports_by_prefix {core_clk}]      south M5 [expr {$centre - 0.2}] [expr {$centre + 0.2}]
place_port_row [ports_by_prefix {core_rst_n scan_}] south M5 [expr {$centre + 1}] [expr {$centre + 6}]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_utilization floorplan
save_stage floorplan
