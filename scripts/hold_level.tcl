# ============================================================================
# hold_level.tcl   Hold paths through the hold buffers of one level
# ============================================================================

# Times a level's final database at one corner and mode with its own
# extraction, as the layout flow does, and writes the worst hold path
# through each of its hold buffers (scripts/hold_paths.tcl). HOLD_STAGE
# names an earlier stage, which is timed on estimated wires.

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl
source scripts/hold_paths.tcl
set ::SIGNOFF_MODE $::env(HOLD_MODE)

read_timing_libraries $::env(HOLD_CORNER)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
read_db $layout_dir/$stage.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef -corner $::env(HOLD_CORNER) $layout_dir/final.spef
} else {
  estimate_parasitics -placement
}

set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold\d+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
exit [write_hold_paths $::env(HOLD_CSV) $buffers]
