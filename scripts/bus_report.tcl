# ============================================================================
# bus_report.tcl   Routed buses and corridor congestion of the top
# ============================================================================

# Release 2.0's top unless BUS_DESIGN names another top, such as wde8_top
set design [expr {[info exists ::env(BUS_DESIGN)] ? $::env(BUS_DESIGN) : "wde_top"}]
source flow/lib/database.tcl
source flow/$design/setup.tcl

set database  [expr {[info exists ::env(BUS_DATABASE)] ? $::env(BUS_DATABASE) : "$layout_dir/final.odb"}]
set out_dir   [expr {[info exists ::env(BUS_OUT)] ? $::env(BUS_OUT) : "build/bus"}]
set self_test [expr {[info exists ::env(BUS_SELF_TEST)] && $::env(BUS_SELF_TEST) eq "1"}]
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc fail {text} {
  global failures
  puts "bus: FAIL $text"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Buses
# ============================================================================

# Bus, partitions, pin names without the bit index, wires on each partition,
# and the far ends that the bus plan names. A far end is a register, a port
# or another partition's pin.
set bus_table {
  read          lane   {in_valid in_data}                               129
                {{register u_dispatcher.g_output*word*} {register u_dispatcher.in_valid*}}
  credit        lane   {in_credit}                                      1
                {{register u_engine.u_credits.in_credit_q*}}
  lane_control  lane   {ctl_flush sts_code_error}                       2
                {{register u_abort.flush*} {register code_error_q*}}
  write         lane   {out_valid out_data out_slot out_last}           132
                {u_stage/wr_*}
  buf_go        lane   {buf_go}                                         1
                {u_stage/buf_go*}
  tag_abort     stage  {ctl_tag_valid ctl_tag_expert ctl_tag_tile ctl_flush ctl_abort ctl_abort_expert} 27
                {{register u_dispatcher.*} {register u_abort.*}}
  tile_done     stage  {sts_tile_done}                                  1
                {{register tile_done_q*}}
  core_reset    all    {core_rst_n}                                     1
                {{register u_reset.*}}
  scan          all    {scan_in scan_out scan_en}                       9
                {{port scan_*}}
  clock         all    {core_clk}                                       1
                {{port core_clk}}
}

# Self-test: a pin name that no partition has must stop the report.
if {$self_test} {
  set bus_table [string map {in_data in_dat} $bus_table]
  puts "bus: self-test, read bus pin in_data renamed to in_dat"
}

set lanes  {}
set stages {}
set block_names [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
lassign $partition_masters lane_master stage_master
foreach name [lsort -dictionary $block_names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    lappend lanes $inst
  } elseif {$master eq $stage_master} {
    lappend stages $inst
  }
}
if {[llength $lanes] != $lane_count || [llength $stages] != 1} {
  fail "found [llength $lanes] lanes and [llength $stages] staging buffers in $database"
}
set partitions [concat $lanes $stages]
set partition_groups [dict create lane $lanes stage $stages all $partitions]

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

# A repeater is any cell with one signal input and one signal output that
# holds no state: buffers, inverters and delay cells.
proc cell_kind {inst} {
  global kind_cache
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists kind_cache($name)]} {
    return $kind_cache($name)
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind repeater
  } else {
    set kind logic
  }
  set kind_cache($name) $kind
  return $kind
}

# Pins are kept as {iterm handle} or {bterm handle}.
proc pin_text {pin} {
  lassign $pin type object
  if {$type eq "bterm"} {
    return "port [$object getName]"
  }
  set inst [$object getInst]
  if {[cell_kind $inst] eq "partition"} {
    return "[$inst getName]/[[$object getMTerm] getName]"
  }
  return "[cell_kind $inst] [$inst getName]"
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc data_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc matches {text patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $text]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Each net's wire as pieces of metal between points and vias between layers.
# The router writes every path as one segment from a fresh start, so a
# junction, which would need the point it starts from, stops the report.
set opcode_path      0
set opcode_junction  1
set opcode_short     2
set opcode_vwire     3
set opcode_point     4
set opcode_point_ext 5
set opcode_via       6
set opcode_tech_via  7
set opcode_end       12

proc net_wire {net} {
  global wire_cache opcode_path opcode_junction opcode_short opcode_vwire
  global opcode_point opcode_point_ext opcode_via opcode_tech_via opcode_end
  set name [$net getName]
  if {[info exists wire_cache($name)]} {
    return $wire_cache($name)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire_cache($name) NULL
    return NULL
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set last {}
  set layer {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $opcode_end} {
      break
    }
    if {$opcode in [list $opcode_path $opcode_short $opcode_vwire]} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $opcode_junction} {
      rename $decoder ""
      set wire_cache($name) JUNCTION
      return JUNCTION
    } elseif {$opcode in [list $opcode_point $opcode_point_ext]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lappend segments [list $layer {*}$last $x $y]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $opcode_via $opcode_tech_via] && $last ne {}} {
      set via [expr {$opcode == $opcode_via ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$last]
      set layer [[$decoder getLayer] getName]
    }
  }
  rename $decoder ""
  set wire_cache($name) [list $segments $vias]
  return $wire_cache($name)
}

proc net_layer_lengths {net} {
  set lengths {}
  foreach segment [lindex [net_wire $net] 0] {
    lassign $segment layer x0 y0 x1 y1
    dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $lengths
}

# Graph of a net's wire: a node is "layer x y", and a segment is cut at every
# node that lies on it, where another segment or a via joins it.
proc net_graph {net} {
  global graph_cache
  set name [$net getName]
  if {[info exists graph_cache($name)]} {
    return $graph_cache($name)
  }
  lassign [net_wire $net] segments vias
  set points {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set points $layer "$x0 $y0" 1
    dict set points $layer "$x1 $y1" 1
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict set points $bottom "$x $y" 1
    dict set points $top "$x $y" 1
  }
  set edges {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set on_segment {}
    foreach point [dict keys [dict get $points $layer]] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on_segment [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set previous {}
    foreach point [lsort -integer -index 0 $on_segment] {
      lassign $point offset x y
      if {$previous ne {}} {
        lassign $previous previous_offset px py
        set length [expr {$offset - $previous_offset}]
        dict lappend edges "$layer $px $py" [list "$layer $x $y" $length $layer]
        dict lappend edges "$layer $x $y" [list "$layer $px $py" $length $layer]
      }
      set previous $point
    }
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict lappend edges "$bottom $x $y" [list "$top $x $y" 0 via]
    dict lappend edges "$top $x $y" [list "$bottom $x $y" 0 via]
  }
  set graph_cache($name) $edges
  return $edges
}

# Nodes of a net's wire that touch a pin's shapes
proc pin_nodes {edges pin} {
  lassign $pin type object
  set layers {}
  if {$type eq "iterm"} {
    foreach mpin [[$object getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  } else {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set box [$object getBBox]
  set shapes [lmap layer [lsort -unique $layers] {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set nodes {}
  foreach node [dict keys $edges] {
    lassign $node layer x y
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$layer eq $shape_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend nodes $node
        break
      }
    }
  }
  return $nodes
}

# Routed length between two pins of one net, and its share by layer
proc pin_to_pin {net from to} {
  set edges [net_graph $net]
  set sources [pin_nodes $edges $from]
  set targets [pin_nodes $edges $to]
  if {[llength $sources] == 0 || [llength $targets] == 0} {
    return [list error "net [$net getName]: the wire does not reach [pin_text [expr {[llength $sources] ? $to : $from}]]"]
  }
  set distance {}
  set previous {}
  foreach node $sources {
    dict set distance $node 0
    dict set previous $node {}
  }
  set open $sources
  set done {}
  while {[llength $open] > 0} {
    set best {}
    foreach node $open {
      if {$best eq {} || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {$best in $targets} {
      set layers {}
      set node $best
      while {[dict get $previous $node] ne {}} {
        lassign [dict get $previous $node] parent length layer
        if {$layer ne "via"} {
          dict incr layers $layer $length
        }
        set node $parent
      }
      return [list length [dict get $distance $best] layers $layers]
    }
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge neighbour length layer
      if {[dict exists $done $neighbour]} {
        continue
      }
      set candidate [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $neighbour] || $candidate < [dict get $distance $neighbour]} {
        if {![dict exists $distance $neighbour]} {
          lappend open $neighbour
        }
        dict set distance $neighbour $candidate
        dict set previous $neighbour [list $best $length $layer]
      }
    }
  }
  return [list error "net [$net getName]: no routed path from [pin_text $from] to [pin_text $to]"]
}

# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------

# A hop is one net between two pins; a trace is a list of hops, a far end
# and its repeater count.

# Back from an input pin through repeaters to its driver
proc trace_back {pin} {
  set hops {}
  set repeaters 0
  while {1} {
    set net [[lindex $pin 1] getNet]
    if {$net eq "NULL"} {
      return [list error "[pin_text $pin] has no net"]
    }
    set driver {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list iterm $iterm]
      }
    }
    if {$driver eq {}} {
      return [list error "net [$net getName] of [pin_text $pin] has no driver"]
    }
    lappend hops [list $net $driver $pin]
    if {[lindex $driver 0] eq "bterm" || [cell_kind [[lindex $driver 1] getInst]] ne "repeater"} {
      return [list hops $hops end $driver repeaters $repeaters]
    }
    incr repeaters
    set pin [signal_pin [[lindex $driver 1] getInst] input]
  }
}

# On from an output pin through repeaters to every load
proc trace_forward {pin} {
  set traces {}
  set front [list [list $pin {} 0]]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry start hops repeaters
    set net [[lindex $start 1] getNet]
    if {$net eq "NULL"} {
      return [list error "[pin_text $start] has no net"]
    }
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list iterm $iterm]
      }
    }
    foreach load $loads {
      set path [concat $hops [list [list $net $start $load]]]
      if {[lindex $load 0] eq "iterm" && [cell_kind [[lindex $load 1] getInst]] eq "repeater"} {
        lappend front [list [signal_pin [[lindex $load 1] getInst] output] $path [expr {$repeaters + 1}]]
      } else {
        lappend traces [list hops $path end $load repeaters $repeaters]
      }
    }
  }
  if {[llength $traces] == 0} {
    return [list error "[pin_text $pin] reaches no load"]
  }
  return [list traces $traces]
}

# Registers behind a gate: the first registers, ports or partition pins in
# the fan-out of a logic cell, with the number of logic gates on the way
proc logic_cone {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set front [list [list $inst 1]]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry cell depth
    if {$depth > 8} {
      continue
    }
    set output [signal_pin $cell output]
    if {$output eq {}} {
      continue
    }
    set net [[lindex $output 1] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list "port [$bterm getName]" $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[cell_kind $load] eq "repeater"} {
        lappend front [list $load $depth]
      } elseif {[cell_kind $load] eq "logic"} {
        lappend front [list $load [expr {$depth + 1}]]
      } else {
        lappend ends [list [pin_text [list iterm $iterm]] $depth]
      }
    }
  }
  return $ends
}

# A register at the far end that the plan does not name is a station when it
# only passes the bus on: its data comes through repeaters from a register,
# a port or a partition. The trace then goes on behind it.
proc station_source {inst} {
  set data [data_pin $inst]
  if {$data eq {}} {
    return {}
  }
  set trace [trace_back $data]
  if {[dict exists $trace error]} {
    return {}
  }
  set source [dict get $trace end]
  if {[lindex $source 0] eq "bterm" || [cell_kind [[lindex $source 1] getInst]] in {register partition}} {
    return $trace
  }
  return {}
}

proc station_sink {inst} {
  set output [signal_pin $inst output]
  if {$output eq {}} {
    return {}
  }
  set trace [trace_forward $output]
  if {[dict exists $trace error] || [llength [dict get $trace traces]] != 1} {
    return {}
  }
  return [lindex [dict get $trace traces] 0]
}

# Bus-level name of a cell or pin, with bit indices folded
proc end_pattern {text} {
  regsub -all {\\?\[[0-9]+\\?\]} $text {[*]} text
  return $text
}

# ----------------------------------------------------------------------------
# Measure every wire
# ----------------------------------------------------------------------------
set wire_rows {}
set summary_rows {}
set signal_layer_names {M1 M2 M3 M4 M5 M6 M7}

foreach {bus group pins width expected} $bus_table {
  foreach partition [dict get $partition_groups $group] {
    set part [$partition getName]
    set pin_list {}
    foreach name $pins {
      set matched 0
      foreach iterm [$partition getITerms] {
        regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} base
        if {$base eq $name} {
          lappend pin_list [list iterm $iterm]
          incr matched
        }
      }
      if {$matched == 0} {
        fail "$bus on $part: no pin $name"
      }
    }
    if {[llength $pin_list] != $width} {
      fail "$bus on $part: [llength $pin_list] wires, the bus has $width"
    }

    set lengths {}
    set layer_totals {}
    set repeater_counts {}
    set station_counts {}
    set drivers {}
    set receivers {}
    foreach pin $pin_list {
      set pin_name [pin_text $pin]
      set stations 0
      set cone_depth 0

      # Back to the driver, or on to the receiver, past any stations
      if {[[lindex $pin 1] isInputSignal]} {
        set trace [trace_back $pin]
        while {![dict exists $trace error]} {
          set far [dict get $trace end]
          if {[matches [pin_text $far] $expected] || [lindex $far 0] eq "bterm"} {
            break
          }
          set inst [[lindex $far 1] getInst]
          if {[cell_kind $inst] ne "register" || [set behind [station_source $inst]] eq {}} {
            break
          }
          incr stations
          dict set trace hops [concat [dict get $trace hops] [dict get $behind hops]]
          dict set trace end [dict get $behind end]
          dict incr trace repeaters [dict get $behind repeaters]
        }
      } else {
        set forward [trace_forward $pin]
        if {[dict exists $forward error]} {
          set trace $forward
        } else {
          set trace {}
          foreach candidate [dict get $forward traces] {
            set stations 0
            while {1} {
              set far [dict get $candidate end]
              if {[matches [pin_text $far] $expected] || [lindex $far 0] eq "bterm"} {
                break
              }
              set inst [[lindex $far 1] getInst]
              if {[cell_kind $inst] ne "register" || [set beyond [station_sink $inst]] eq {}} {
                break
              }
              incr stations
              dict set candidate hops [concat [dict get $candidate hops] [dict get $beyond hops]]
              dict set candidate end [dict get $beyond end]
              dict incr candidate repeaters [dict get $beyond repeaters]
            }
            set far_text [pin_text [dict get $candidate end]]
            if {[matches $far_text $expected]} {
              set trace $candidate
              break
            }

            # A gate at the pin: the receiver is the register behind it
            if {[lindex $far 0] eq "iterm" && [cell_kind [[lindex $far 1] getInst]] eq "logic"} {
              foreach cone_end [logic_cone [[lindex $far 1] getInst]] {
                lassign $cone_end cone_text depth
                if {[matches $cone_text $expected]} {
                  set trace $candidate
                  dict set trace receiver $cone_text
                  set cone_depth $depth
                  break
                }
              }
              if {$trace ne {}} {
                break
              }
            }
          }
          if {$trace eq {}} {
            set trace [list error "$pin_name reaches [join [lmap candidate [dict get $forward traces] {pin_text [dict get $candidate end]}] {, }], none of them [join $expected { or }]"]
          }
        }
      }
      if {[dict exists $trace error]} {
        fail "$bus: [dict get $trace error]"
        continue
      }
      set far_text [pin_text [dict get $trace end]]
      if {[[lindex $pin 1] isInputSignal] && ![matches $far_text $expected]} {
        fail "$bus: $pin_name is driven by $far_text, not by [join $expected { or }]"
        continue
      }

      # Routed length from pin to pin along every hop
      set wire_layers {}
      set net_total 0
      set measured 1
      foreach hop [dict get $trace hops] {
        lassign $hop net from to
        set wire [net_wire $net]
        if {$wire eq "NULL" || $wire eq "JUNCTION"} {
          fail "$bus: net [$net getName] of $pin_name [expr {$wire eq {NULL} ? {has no routed wire} : {has a junction}}]"
          set measured 0
          break
        }
        set path [pin_to_pin $net $from $to]
        if {[dict exists $path error]} {
          fail "$bus: [dict get $path error]"
          set measured 0
          break
        }
        foreach {layer length} [dict get $path layers] {
          dict incr wire_layers $layer $length
        }
        foreach {layer length} [net_layer_lengths $net] {
          incr net_total $length
        }
      }
      if {!$measured} {
        continue
      }
      set length 0
      foreach {layer value} $wire_layers {
        incr length $value
        dict incr layer_totals $layer $value
      }

      set receiver_text [expr {[dict exists $trace receiver] ? [dict get $trace receiver] : $far_text}]
      if {$cone_depth > 0} {
        append receiver_text " after $cone_depth gate[expr {$cone_depth > 1 ? {s} : {}}]"
      }
      if {[[lindex $pin 1] isInputSignal]} {
        set driver $far_text
        set receiver $pin_name
      } else {
        set driver $pin_name
        set receiver $receiver_text
      }
      lappend lengths [um $length]
      lappend repeater_counts [dict get $trace repeaters]
      lappend station_counts $stations
      dict incr drivers [end_pattern $driver]
      dict incr receivers [end_pattern $receiver]
      set layer_text {}
      foreach layer $signal_layer_names {
        if {[dict exists $wire_layers $layer]} {
          lappend layer_text "$layer:[format %.2f [um [dict get $wire_layers $layer]]]"
        }
      }
      set far_box [[lindex [dict get $trace end] 1] getBBox]
      set far_place "[format %.1f [um [expr {([$far_box xMin] + [$far_box xMax]) / 2}]]] [format %.1f [um [expr {([$far_box yMin] + [$far_box yMax]) / 2}]]]"
      lappend wire_rows [list $bus $part $pin_name [format %.2f [um $length]] [join $layer_text " "] \
        [format %.2f [um $net_total]] [dict get $trace repeaters] $stations $driver $receiver $far_place]
    }
    if {[llength $lengths] == 0} {
      continue
    }

    # Summary of the bus on one partition
    set total_dbu 0
    foreach {layer value} $layer_totals {
      incr total_dbu $value
    }
    set share_text {}
    foreach layer $signal_layer_names {
      if {[dict exists $layer_totals $layer] && $total_dbu > 0} {
        set share [expr {100.0 * [dict get $layer_totals $layer] / $total_dbu}]
        if {$share >= 0.5} {
          lappend share_text "$layer [format %.0f $share]%"
        }
      }
    }
    lappend summary_rows [list $bus $part [llength $lengths] \
      [format %.1f [tcl::mathfunc::min {*}$lengths]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]] \
      [format %.1f [tcl::mathfunc::max {*}$lengths]] \
      [join $share_text ", "] \
      [tcl::mathfunc::min {*}$repeater_counts] [tcl::mathfunc::max {*}$repeater_counts] \
      [tcl::mathfunc::max {*}$station_counts] \
      [join [lmap {name count} $drivers {string cat $name " x" $count}] "; "] \
      [join [lmap {name count} $receivers {string cat $name " x" $count}] "; "]]
  }
}

# ----------------------------------------------------------------------------
# Bus tables
# ----------------------------------------------------------------------------
proc csv_field {value} {
  if {[regexp {[,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc write_csv {file header rows} {
  set handle [open $file w]
  puts $handle [join $header ,]
  foreach row $rows {
    puts $handle [join [lmap value $row {csv_field $value}] ,]
  }
  close $handle
}

write_csv $out_dir/bus_wires.csv \
  {bus partition pin length_um layers_um net_length_um repeaters stations driver receiver far_end_xy_um} $wire_rows
write_csv $out_dir/bus_report.csv \
  {bus partition wires length_min_um length_mean_um length_max_um layer_share repeaters_min repeaters_max stations driver receiver} \
  $summary_rows

set handle [open $out_dir/bus_report.txt w]
puts $handle "Routed buses of $database, lengths in um from pin to pin"
puts $handle ""
puts $handle [format "%-13s %-8s %5s %7s %7s %7s  %-42s %5s %5s %8s" \
  bus partition wires min mean max "layers, share of length" "rep." "rep." stations]
puts $handle [format "%-13s %-8s %5s %7s %7s %7s  %-42s %5s %5s %8s" {} {} {} {} {} {} {} min max {}]
foreach row $summary_rows {
  lassign $row bus part wires min mean max share repeaters_min repeaters_max stations
  puts $handle [format "%-13s %-8s %5d %7s %7s %7s  %-42s %5d %5d %8d" \
    $bus $part $wires $min $mean $max $share $repeaters_min $repeaters_max $stations]
}
puts $handle ""
puts $handle "Ends of each bus"
foreach row $summary_rows {
  lassign $row bus part
  puts $handle "  $bus, $part"
  puts $handle "    from [lindex $row 10]"
  puts $handle "    to   [lindex $row 11]"
}
close $handle

# ============================================================================
# Wires across the corridors
# ============================================================================

# Corridors from the partitions' outlines
set core [$block getCoreArea]
set lane_boxes  [lmap inst $lanes {$inst getBBox}]
set stage_box   [[lindex $stages 0] getBBox]
set lane_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set lane_top    [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]
set corridors [list \
  north [list [$core xMin] $lane_top [$stage_box xMin] [$core yMax]] \
  south [list [$core xMin] [$core yMin] [$stage_box xMin] $lane_bottom]]

foreach {corridor box} $corridors {
  puts "bus: $corridor corridor from ([join [lmap value $box {format %.2f [um $value]}] {, }])"
}

# A cut across both corridors in the middle of every channel, west to east
set cuts {}
set previous_name "west strip"
set previous_edge [expr {[[[lindex $lanes 0] getBBox] xMin] - round($channel_width * $dbu)}]
foreach inst $partitions {
  set box [$inst getBBox]
  lappend cuts [list "$previous_name to [$inst getName]" [expr {([$box xMin] + $previous_edge) / 2}]]
  set previous_name [$inst getName]
  set previous_edge [$box xMax]
}

set horizontal_layers {}
foreach name $signal_layer_names {
  if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
    lappend horizontal_layers $name
  }
}

# Horizontal segments across each cut within a corridor, by layer, and the
# nets that they belong to
set counts [dict create]
set crossing_nets [dict create]
set crossing_heights [dict create]
foreach net [$block getNets] {
  set wire [net_wire $net]
  if {$wire in {NULL JUNCTION}} {
    continue
  }
  foreach segment [lindex $wire 0] {
    lassign $segment layer sx0 sy0 sx1 sy1
    if {$sy0 != $sy1} {
      continue
    }
    foreach {corridor box} $corridors {
      lassign $box x0 y0 x1 y1
      if {$sy0 < $y0 || $sy0 > $y1} {
        continue
      }
      foreach cut $cuts {
        lassign $cut cut_name x
        if {min($sx0, $sx1) < $x && max($sx0, $sx1) > $x} {
          dict incr counts "$corridor/$cut_name/$layer"
          dict set crossing_nets "$corridor/$cut_name" [$net getName] 1
          dict lappend crossing_heights "$corridor/$cut_name" $sy0
        }
      }
    }
  }
}

set cut_rows {}
foreach {corridor box} $corridors {
  foreach cut $cuts {
    lassign $cut cut_name x
    set key "$corridor/$cut_name"
    set row [list $corridor $cut_name [format %.2f [um $x]] \
      [expr {[dict exists $crossing_nets $key] ? [dict size [dict get $crossing_nets $key]] : 0}]]
    if {[dict exists $crossing_heights $key]} {
      set heights [dict get $crossing_heights $key]
      lappend row [format %.2f [um [tcl::mathfunc::min {*}$heights]]] [format %.2f [um [tcl::mathfunc::max {*}$heights]]]
    } else {
      lappend row {} {}
    }
    foreach layer $horizontal_layers {
      lappend row [expr {[dict exists $counts $key/$layer] ? [dict get $counts $key/$layer] : 0}]
    }
    lappend cut_rows $row
  }
}
# Horizontal tracks within each corridor
foreach {corridor box} $corridors {
  lassign $box x0 y0 x1 y1
  set row [list $corridor tracks {} {} [format %.2f [um $y0]] [format %.2f [um $y1]]]
  foreach layer $horizontal_layers {
    set track_grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$track_grid eq "NULL"} {
      fail "no track grid on $layer"
      lappend row 0
      continue
    }
    lappend row [llength [lmap y [$track_grid getGridY] {expr {$y >= $y0 && $y <= $y1 ? $y : [continue]}}]]
  }
  lappend cut_rows $row
}
write_csv $out_dir/corridor_cuts.csv [concat {corridor cut x_um nets y_low_um y_high_um} $horizontal_layers] $cut_rows

# ============================================================================
# Global-route congestion
# ============================================================================

# The router's map of the final netlist. The detailed wires are removed in
# this session only, so the global router routes every net again with the
# route stage's layers and derate; the database is never written.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows    [llength $grid_y]
if {$columns == 0 || $rows == 0} {
  fail "the global router left no gcell grid"
}
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

lassign [split $signal_layers -] bottom_name top_name
set route_layers {}
foreach name $signal_layer_names {
  set level [[$tech findLayer $name] getRoutingLevel]
  if {$level >= [[$tech findLayer $bottom_name] getRoutingLevel] && $level <= [[$tech findLayer $top_name] getRoutingLevel]} {
    lappend route_layers [$tech findLayer $name]
  }
}

# The grid's usage counts the tracks that blockages and the derate take as
# well as the wires. Free tracks are kept now; a second global route with
# only one net then gives the blocked tracks, and the wires' share follows
# from the two.
proc read_free {} {
  global grid route_layers columns rows
  set free {}
  foreach layer $route_layers {
    set values {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend values [expr {[$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]}]
      }
    }
    lappend free $values
  }
  return $free
}
set free_routed [read_free]

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net setDoNotTouch 0
  if {$kept eq {} && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set kept [$net getName]
    continue
  }
  odb::dbNet_destroy $net
}
global_route -allow_congestion -congestion_report_file $out_dir/congestion_empty.rpt
set free_empty [read_free]

# Regions of the top: the corridors, the west strip, the channels between
# partitions, and the partitions, over which the top owns only its top layer
set regions $corridors
dict set regions "west strip" [list [$core xMin] $lane_bottom [[[lindex $lanes 0] getBBox] xMin] $lane_top]
set channel_boxes {}
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set left  [[lindex $partitions $index] getBBox]
  set right [[lindex $partitions [expr {$index + 1}]] getBBox]
  lappend channel_boxes [list [$left xMax] $lane_bottom [$right xMin] $lane_top]
}

proc region_of {x y} {
  global regions channel_boxes partitions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return channels
    }
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return partitions
    }
  }
  return other
}

# Usage of a gcell is the wires' tracks over the tracks left free of
# blockages and derate; a gcell with no free track and a wire counts 200%.
proc usage_percent {free_empty free_routed} {
  if {$free_empty <= 0} {
    return [expr {$free_routed < $free_empty ? 200.0 : 0.0}]
  }
  return [expr {100.0 * ($free_empty - $free_routed) / $free_empty}]
}

set map_handle [open $out_dir/congestion_map.csv w]
puts $map_handle "x0_um,y0_um,x1_um,y1_um,region,[join [lmap layer $route_layers {string cat [$layer getName] _percent}] ,],map_percent"
set shown {}
set index 0
for {set row 0} {$row < $rows} {incr row} {
  set values {}
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [lindex $grid_x $column]
    set y0 [lindex $grid_y $row]
    set x1 [lindex $grid_x [expr {$column + 1}]]
    set y1 [lindex $grid_y [expr {$row + 1}]]
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set direction_free   {HORIZONTAL 0 VERTICAL 0}
    set direction_wires  {HORIZONTAL 0 VERTICAL 0}
    set fields {}
    foreach layer $route_layers empty $free_empty routed $free_routed {
      set name [$layer getName]
      set free_before [lindex $empty $index]
      set free_after  [lindex $routed $index]
      set percent [usage_percent $free_before $free_after]
      lappend fields [format %.0f $percent]
      if {$region eq "partitions" && $name ne $top_layer} {
        continue
      }
      if {$free_before > 0 || $free_after < $free_before} {
        set key "$region,$name"
        if {![info exists peak($key)] || $percent > [lindex $peak($key) 0]} {
          set peak($key) [list $percent [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
          incr over($key) 0
        }
        if {$percent > 100.0} {
          incr over($key)
        }
        incr gcells($key)
        set sum($key) [expr {([info exists sum($key)] ? $sum($key) : 0.0) + $percent}]
      }
      set direction [$layer getDirection]
      dict set direction_free  $direction [expr {[dict get $direction_free $direction] + max(0, $free_before)}]
      dict set direction_wires $direction [expr {[dict get $direction_wires $direction] + $free_before - $free_after}]
    }

    # The map shows the fuller direction over the layers that the top owns
    set value 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      set free [dict get $direction_free $direction]
      set wires [dict get $direction_wires $direction]
      if {$free > 0} {
        set value [expr {max($value, 100.0 * $wires / $free)}]
      } elseif {$wires > 0} {
        set value 200.0
      }
    }
    lappend values $value
    puts $map_handle "[format %.3f [um $x0]],[format %.3f [um $y0]],[format %.3f [um $x1]],[format %.3f [um $y1]],$region,[join $fields ,],[format %.1f $value]"
    incr index
  }
  lappend shown $values
}
close $map_handle

set handle [open $out_dir/corridor_peaks.txt w]
puts $handle "Global route of $database: wire tracks over free tracks per gcell, by region and layer"
puts $handle ""
puts $handle [format "%-12s %-5s %7s %7s  %-18s %s" region layer mean peak "peak at (um)" "gcells over 100%"]
foreach region {north south "west strip" channels partitions} {
  if {[llength [array names peak "$region,*"]] == 0} {
    fail "no gcell of the global route lies in the $region"
    continue
  }
  foreach layer $route_layers {
    set key "$region,[$layer getName]"
    if {![info exists peak($key)]} {
      continue
    }
    lassign $peak($key) percent x y
    puts $handle [format "%-12s %-5s %6.1f%% %6.1f%%  (%6.1f, %6.1f)   %d" \
      $region [$layer getName] [expr {$sum($key) / $gcells($key)}] $percent $x $y $over($key)]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Picture of the map
# ----------------------------------------------------------------------------

# Dark blue through green and yellow to red at 100%, magenta above it
proc ramp {percent} {
  if {$percent > 100.0} {
    return {230 0 230}
  }
  set stops {0 {20 30 110} 25 {0 110 220} 50 {0 190 90} 75 {240 220 0} 100 {220 20 20}}
  set previous {}
  foreach {stop color} $stops {
    if {$previous ne {} && $percent <= $stop} {
      lassign $previous low low_color
      set weight [expr {($percent - $low) / double($stop - $low)}]
      return [lmap a $low_color b $color {expr {round($a + ($b - $a) * $weight)}}]
    }
    set previous [list $stop $color]
  }
  return [lindex $stops 1]
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set die [$block getDieArea]
set image_width  900
set scale        [expr {double([$die dx]) / $image_width}]
set map_height   [expr {round([$die dy] / $scale)}]
set bar_height   24
set image_height [expr {$map_height + $bar_height}]

# Gcell column under each pixel
set pixel_columns {}
set column 0
for {set px 0} {$px < $image_width} {incr px} {
  set x [expr {[$die xMin] + ($px + 0.5) * $scale}]
  while {$column < $columns - 1 && [lindex $grid_x [expr {$column + 1}]] <= $x} {
    incr column
  }
  lappend pixel_columns $column
}

# Partition outlines one pixel wide, in white
set outline {}
foreach inst $partitions {
  set box [$inst getBBox]
  set left   [expr {round(([$box xMin] - [$die xMin]) / $scale)}]
  set right  [expr {round(([$box xMax] - [$die xMin]) / $scale)}]
  set top    [expr {round(([$die yMax] - [$box yMax]) / $scale)}]
  set bottom [expr {round(([$die yMax] - [$box yMin]) / $scale)}]
  for {set px $left} {$px <= $right} {incr px} {
    dict set outline "$px $top" 1
    dict set outline "$px $bottom" 1
  }
  for {set py $top} {$py <= $bottom} {incr py} {
    dict set outline "$left $py" 1
    dict set outline "$right $py" 1
  }
}

set raw ""
set row_starts [lrange $grid_y 0 end-1]
for {set py 0} {$py < $map_height} {incr py} {
  set y [expr {int([$die yMax] - ($py + 0.5) * $scale)}]
  set row [expr {max(0, [lsearch -bisect -integer $row_starts $y])}]
  set values [lindex $shown $row]
  append raw \x00
  for {set px 0} {$px < $image_width} {incr px} {
    if {[dict exists $outline "$px $py"]} {
      append raw \xff\xff\xff
    } else {
      append raw [binary format ccc {*}[ramp [lindex $values [lindex $pixel_columns $px]]]]
    }
  }
}

# Scale from 0 to 125% below the map, with a white tick every 25%
for {set py 0} {$py < $bar_height} {incr py} {
  append raw \x00
  for {set px 0} {$px < $image_width} {incr px} {
    set percent [expr {125.0 * $px / ($image_width - 1)}]
    if {$py < 4} {
      append raw \x00\x00\x00
    } elseif {$py < 12 && abs($percent - 25.0 * round($percent / 25.0)) < 0.07} {
      append raw \xff\xff\xff
    } else {
      append raw [binary format ccc {*}[ramp $percent]]
    }
  }
}

set picture $out_dir/${design_name}_congestion.png
set handle [open $picture wb]
puts -nonewline $handle \x89PNG\r\n\x1a\n
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $image_width $image_height 8 2 0 0 0]]
puts -nonewline $handle [png_chunk tEXt "Software\x00scripts/bus_report.tcl"]
puts -nonewline $handle [png_chunk tEXt "Source\x00global route of [file tail $database] with the route stage's settings"]
puts -nonewline $handle [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle

# ============================================================================
# Result
# ============================================================================
puts "bus: wrote $out_dir/bus_report.txt, bus_report.csv, bus_wires.csv, corridor_cuts.csv"
puts "bus: wrote $out_dir/corridor_peaks.txt, congestion_map.csv, congestion.rpt, [file tail $picture]"
if {$failures > 0} {
  puts "bus: FAIL $failures problem(s)"
  exit 1
}
puts "bus: ok"
