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

# Rows are filled before detailed routing, with plain fillers alone, since
# decap cells placed among routed wires can break spacing rules. Each gap
# takes the filler of its neighbours' threshold voltage.
set fill_cells    {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# Synthesis maps every register to the plain flop, which the floorplan swaps
# one for one to the scan flop of the same threshold voltage.
set plain_flop    DFFHQNx1
set scan_flop     SDFHx1

# Layout repairs add no SLVT cells, so the share that synthesis chose stays
# under the specification's limit. Clock gates stay free: with them barred
# from sizing, the tree builder drives each gate through extra levels and
# the tree ends about 80 ps deeper.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* *_ASAP7_75t_SL}

# One spare island: kind, master and count. The kit has no two-input mux,
# so an AO22 with one of the island's inverters on its select serves as one.
# The flop is the design's own scan flop, so that a used spare can join a
# chain by metal alone.
set spare_mix {
  inv    INVx2_ASAP7_75t_R     4
  buf    BUFx4f_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R   2
  nor2   NOR2x1_ASAP7_75t_R    2
  aoi21  AOI21x1_ASAP7_75t_R   1
  oai21  OAI21x1_ASAP7_75t_R   1
  aoi22  AOI22x1_ASAP7_75t_R   1
  oai22  OAI22x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R    1
  xnor2  XNOR2x1_ASAP7_75t_R   1
  mux2   AO22x1_ASAP7_75t_R    2
  flop   SDFHx1_ASAP7_75t_R    2
  tie    TIELOx1_ASAP7_75t_R   1
}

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

# Kit cells, macros and partition views at each corner. The macros have a
# typical view only, which stands in at every corner under the SDC's wider
# derate.
proc read_timing_libraries {corners} {
  global platform_dir corner_letters macro_masters partition_libs timing_corners
  set timing_corners $corners
  define_corners {*}$corners
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    set option [list -corner $corner]
    set letters $corner_letters($corner)
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${letters}_nldm_2*.lib.gz]] 0]
      }
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty {*}$option $lib_dir/$master.lib
    }
    if {[info exists partition_libs] && [dict exists $partition_libs $corner]} {
      foreach lib [dict get $partition_libs $corner] {
        read_liberty {*}$option $lib
      }
    }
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

# Behind the clock tree the port budgets count from the registers' mean
# arrival, which the constraints find only once this flag is set.
proc load_stage {stage sdc} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  set_wire_values
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted parasitics of the routed wires, read at every corner. The kit has
# one set of extraction rules. Save the stage first, since extraction drops
# the router's patches.
proc extract_routed_parasitics {spef} {
  global platform_dir timing_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc save_stage {stage} {
  global layout_dir
  write_db  $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and $stage.def"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# A layout tool can add options of its own to hold repair through the hook
# file that LAYOUT_HOOKS names.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Delay cells give a hold path about two and a half times the delay of the
# smallest buffer at FF for 1.4 times its area. Their weak drive suits no
# other repair, so they are free for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The port buffers are kept as they are meanwhile: hold repair would
# otherwise size some of them down to delay cells, which then drive the
# port's wire with a slow edge and cost setup at the slow corner.
proc repair_hold {margin} {
  global hold_repair_options hold_cells
  set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  set port_buffers {}
  foreach cell [concat [get_cells -quiet input*] [get_cells -quiet output*]] {
    if {[regexp {^(input|output)\d+$} [get_full_name $cell]]} {
      lappend port_buffers $cell
    }
  }
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use $cells
  if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
  }
}
