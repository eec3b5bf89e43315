# ============================================================================
# base_database.tcl   A base's DEF read into a database of its own
# ============================================================================

# Sign-off refuses a [frozen] start that is the final layout's own file. For
# a level that a release leaves unchanged, the base's DEF is read and saved
# as a database, so that the check compares the final layout with the same
# design held apart.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BASE_DEF)
write_db $::env(OUT_DB)
