# ============================================================================
# floorplan.tcl   Top outline, partitions, pins, taps and power grid
# ============================================================================

foreach library {database floorplan pins reports scan} {
  source flow/lib/$library.tcl
}
source flow/wde_top/setup.tcl

read_physical_libraries $partition_lefs
read_timing_libraries slow
load_netlist $::env(NETLIST) $design_name $::env(SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "die %.3f x %.3f um, lanes %.3f x %.3f um, staging %.3f x %.3f um" \
  $die_width $die_height $lane_width $lane_height $stage_width $stage_height]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_to_scan_flops $plain_flop $scan_flop scan_en

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
foreach {name x_edge y_edge orientation} $macro_plan {
  set x [expr {$core_x0 + [lindex $x_edge 1]}]
  set y [expr {$core_y0 + [lindex $y_edge 1]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_macro_keepouts $macro_halo $pin_strip_width 0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The top's own rows take the partitions' rails and straps. M7 crosses the
# partitions' M6 supply pins, and the M8 and M9 mesh carries the bumps, one
# of each rail every 50 um, on bundles of four M9 straps under each 16 um
# pad. The staging buffer draws more than half of the block's power, so it
# gets M7 straps every 2.7 um, and M8 runs every 6.25 um on each rail, which
# took the drop at its centre from 7.1% to 1.6% in the grid trials. M7 takes
# only the widths of its width table, 0.544 um at most. The V6 and V8 arrays
# take the cut pitches that the kit's via spacing asks for.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.200 -pitch 50.000 -offset 2.000 -nets {VSS VSS VSS VSS}
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.200 -pitch 50.000 -offset 27.000 -nets {VDD VDD VDD VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name stage -macro -cells wde_stage \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid stage -layer M7 -width 0.544 -spacing 0.806 -pitch 2.700 -offset 1.000
add_pdn_connect -grid stage -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid stage -layers {M7 M8}

define_pdn_grid -name lanes -macro -cells wde_lane \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set core_x1   [expr {$core_x0 + $core_width}]
set core_y1   [expr {$core_y0 + $core_height}]
set strip_x1  [expr {$core_x0 + $west_strip_width}]
set centre    [expr {$die_width / 2}]

place_port_row [ports_by_prefix axi_] west {M4 M6} [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]
place_port_row [ports_by_prefix {rt_ ahb_ irq fab_}] north {M5 M7} [expr {$core_x0 + 1}] [expr {$strip_x1 - 1}]
place_port_row [ports_by_prefix {core_clk core_rst_n}] south M5 [expr {$centre - 1}] [expr {$centre + 1}]
place_port_row [ports_by_prefix scan_] south M5 [expr {$centre + 2}] [expr {$centre + 30}]

# Matrix-engine ports face the staging buffer's own pins across the margin.
set stage [$block findInst u_stage]
set placed 0
foreach port [ports_by_prefix me_] {
  set iterm [$stage findITerm $port]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set pin_box [$iterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $port -layer [$layer getName] -location [list [expr {$die_width - 0.25}] $y] \
    -pin_size [list 0.5 [expr {double([$layer getWidth]) / $dbu}]] -placed_status
  incr placed
}
puts "$placed ports on the east edge, beside the staging buffer's pins"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_utilization floorplan
save_stage floorplan
