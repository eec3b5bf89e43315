# ============================================================================
# picture.tcl   Layout picture of a saved stage
# ============================================================================

source flow/lib/database.tcl
source flow/$::env(LEVEL)/setup.tcl

if {![info exists partition_lefs]} {
  set partition_lefs {}
}
read_physical_libraries [concat [macro_lefs $macro_masters] $partition_lefs]
read_def $::env(DEF)

save_image -resolution 0.05 $::env(PICTURE)
