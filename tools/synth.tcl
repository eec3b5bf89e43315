# ============================================================================
# synth.tcl   Slow-corner synthesis of one level
# ============================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit cells come first because the first file sets the units (ps, fF).
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/$macro.lib
}

# Registers map to DFFHQNx1 alone, which the layout swaps 1:1 for SDFHx1.
# Clock gates are ICGx1, the gate that the RTL wrapper instantiates.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFASRHQN* DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop and polarity, so that the
# register-by-register checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

# Port budgets count from the registers' mean clock arrival, so the estimate
# must not add the depth of the clock tree at the ports. The extra late derate
# leaves room for what placement and routing lose.
set_layout_estimate -figures [list latency 0 derate $::env(SYNTH_MARGIN)]

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints
write_hints $out/hints

# SE of the inferred clock gates is moved to scan_en afterwards
write_netlist $out/$top.mapped.v
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt

# Cell counts: all cells, without buffers, and the SLVT share
set cells 0
set buffers 0
set slvt 0
set flops 0
set gates 0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
}
set summary [open $out/summary.txt w]
puts $summary [format "%-18s %s" level $top]
puts $summary [format "%-18s %d" cells $cells]
puts $summary [format "%-18s %d" cells_no_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-18s %d" macros $macros]
puts $summary [format "%-18s %d" flops $flops]
puts $summary [format "%-18s %d" clock_gates $gates]
puts $summary [format "%-18s %d" slvt_cells $slvt]
puts $summary [format "%-18s %.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $summary [format "%-18s %.1f" ideal_slack_ps [worst_slack -max]]

# Worst slack by the layout estimate
set report [open $out/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $report]]
close $report
set worst {}
foreach {match slack} $slacks {
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts $summary [format "%-18s %s" estimate_slack_ps $worst]
close $summary
