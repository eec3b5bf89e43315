# ============================================================================
# handoff_sdc.tcl   Resolved constraints of one mode for hand-off
# ============================================================================

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl
set mode $::env(SIGNOFF_MODE)

# The top times its partitions with their own views.
if {[info exists partition_masters]} {
  foreach corner {slow typical fast} {
    dict set partition_libs $corner \
      [lmap master $partition_masters {string cat build/layout/$master/${master}_$corner.lib}]
  }
}

read_timing_libraries {slow typical fast}
read_db $layout_dir/final.odb
set_wire_values

# Parasitics go in ahead of the constraints, so that the port budgets count
# from the registers' mean clock arrival on the extracted wires. With every
# corner loaded, the reference register is the one nearest the mean at all
# of them.
foreach corner $timing_corners {
  read_spef -corner $corner $layout_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
puts "handoff: wrote $::env(OUT) for mode $mode"
