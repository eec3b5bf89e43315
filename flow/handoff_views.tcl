# ============================================================================
# handoff_views.tcl   Abstract and timing view of a top
# ============================================================================

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(WORK_DIR)

# One corner a session, with the partitions' views of that corner as their
# timing. With several corners loaded, a view takes the slow clock-to-output
# at the fast corner too.
set partition_libs [dict create $corner \
  [lmap master $partition_masters {string cat build/layout/$master/${master}_$corner.lib}]]
read_timing_libraries $corner
read_db $layout_dir/final.odb
set_wire_values

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# A driving cell on a clock port would count into every arc of the view, and
# the chip supplies the real drivers.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $work_dir/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $layout_dir/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner -corner $corner \
  $handoff_dir/${design_name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}
puts "handoff: wrote the $corner view of $design_name"
