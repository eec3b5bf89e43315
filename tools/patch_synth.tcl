# ============================================================================
# patch_synth.tcl   Maps a spare-cell patch onto the spare kinds
# ============================================================================

set out $::env(PATCH_OUT)
file mkdir [file dirname $out]

# Slow-corner RVT cells, of which only the spare kinds may be used
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $kit/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_SOURCE)

synthesize -effort high
write_netlist $out
report_results > [file rootname $out].results.txt
