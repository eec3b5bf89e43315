# ============================================================================
# database.tcl   Libraries, netlist and stage databases
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir   $::env(LAYOUT_DIR)
set report_dir   $layout_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit settings shared by every level
# ----------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# Layout repairs add no SLVT cells, so the share that synthesis chose stays
# under the specification's limit.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* *_ASAP7_75t_SL}

# Corner letters in the kit's Liberty file names
array set corner_letters {
  slow     SS
  typical  TT
  fast     FF
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc macro_lefs {masters} {
  global platform_dir
  return [lmap master $masters {string cat $platform_dir/lef/$master.lef}]
}

proc macro_libs {masters} {
  global platform_dir
  return [lmap master $masters {string cat $platform_dir/lib/NLDM/$master.lib}]
}

# Outline of a block from its LEF, in um
proc lef_size {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $file"
  }
  return [list $width $height]
}

proc read_physical_libraries {macro_lefs} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_timing_libraries {corner macro_libs} {
  global platform_dir corner_letters
  set letters $corner_letters($corner)
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${letters}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design and stages
# ----------------------------------------------------------------------------

# Wire values of the kit, then the clock estimate on M5, whose resistance is
# well below the kit's blended figure for clock nets.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_netlist {netlist top sdc} {
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  set_wire_values
}

proc load_stage {stage sdc} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  read_sdc $sdc
  set_wire_values
}

proc save_stage {stage} {
  global layout_dir
  write_db  $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and $stage.def"
}
