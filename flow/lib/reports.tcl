# ============================================================================
# reports.tcl   Utilization and timing reports of a stage
# ============================================================================

# Standard cells, taps and macros over the core, in percent
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cell_area  0.0
  set macro_area 0.0
  set tap_area   0.0
  set cells      0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
      BLOCK*        { set macro_area [expr {$macro_area + $area}] }
      CORE_WELLTAP  { set tap_area   [expr {$tap_area + $area}] }
      CORE_SPACER   { }
      default {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        incr slvt_cells [string match *_ASAP7_75t_SL [$master getName]]
      }
    }
  }
  set total [expr {$cell_area + $tap_area + $macro_area}]
  return [dict create \
    core_area  $core_area \
    cell_area  $cell_area \
    tap_area   $tap_area \
    macro_area $macro_area \
    cells      $cells \
    slvt_cells $slvt_cells \
    percent    [expr {100.0 * $total / $core_area}]]
}

proc report_utilization {stage} {
  global report_dir
  set figures [core_utilization]
  set lines {}
  lappend lines [format "%-16s %10.1f um2" "core area"  [dict get $figures core_area]]
  lappend lines [format "%-16s %10.1f um2" "cell area"  [dict get $figures cell_area]]
  lappend lines [format "%-16s %10.1f um2" "tap area"   [dict get $figures tap_area]]
  lappend lines [format "%-16s %10.1f um2" "macro area" [dict get $figures macro_area]]
  lappend lines [format "%-16s %10.2f %%"  "utilization" [dict get $figures percent]]
  lappend lines [format "%-16s %10d"       "cells"       [dict get $figures cells]]
  lappend lines [format "%-16s %10d"       "SLVT cells"  [dict get $figures slvt_cells]]
  set text [join $lines \n]
  puts $text
  set file [open $report_dir/$stage.utilization.rpt w]
  puts $file $text
  close $file
}

# Worst paths, limits and the worst setup and hold slack at each corner
proc report_stage_timing {stage} {
  global report_dir timing_corners
  set file $report_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -group_path_count 40 -format end >> $file
  report_checks -path_delay min -group_path_count 40 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner $timing_corners {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format slack_only
    report_checks -path_delay min_max -corner $corner -format slack_only >> $file
  }
  foreach side {max min} {
    report_worst_slack -$side -digits 1 >> $file
    report_tns -$side -digits 1 >> $file
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
  }
  report_design_area
}
