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

# ----------------------------------------------------------------------------
# Clock tree paths at the registers' mean
# ----------------------------------------------------------------------------

# The model gives the clock pin's clock tree paths to the earliest and the
# latest register, and the top's tree builder balances the latest one
# against the top's own registers. The registers' mean then arrives 30 to
# 65 ps before the top's at SS, while every port budget counts from that
# mean. Both paths are set to the mean, each table keeping its rise and fall
# and its change with slew. The mean of early and late arrival is the
# underated one, since the derates are 5% each way.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {![llength $arrivals]} {
  error "views: no register arrival of core_clk to set the clock tree paths to"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "views: registers %d, clock arrival from %.1f to %.1f ps, mean %.1f ps" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

set model $layout_dir/${design_name}_$corner.lib
set handle [open $model]
set lines [split [read $handle] \n]
close $handle
set kind ""
set moved 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set kind ""
  }
  if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
    set shift ""
  }
  if {$kind ne "" && [regexp {^(\s*values\s*\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [split $numbers ,]
    if {$shift eq ""} {
      set shift [expr {$mean - [lindex $numbers 0]}]
    }
    set line "$head[join [lmap value $numbers {format %.2f [expr {$value + $shift}]}] ,]$tail"
    incr moved
  }
  lappend edited $line
}
if {$moved != 4} {
  error "views: $moved value rows of clock tree paths found in $model, 4 expected"
}
set handle [open $model w]
puts -nonewline $handle [join $edited \n]
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design_name.lef
}
