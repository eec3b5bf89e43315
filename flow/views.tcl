# ============================================================================
# views.tcl   Abstract and timing view of a routed partition
# ============================================================================

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_timing_libraries $corner
read_db $layout_dir/final.odb
set_wire_values

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# A driving cell on the clock port would count into every arc of the view,
# and the top supplies the real drivers, so the view is timed from a copy of
# the constraints without them.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $layout_dir/views.sdc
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
  $layout_dir/${design_name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design_name.lef
}
