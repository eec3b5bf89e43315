# ============================================================================
# flat_timing.tcl   Flat timing of the top and its partitions
# ============================================================================

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set plant   [expr {[info exists ::env(FLAT_PLANT)] && $::env(FLAT_PLANT) eq "1"}]
set product [expr {[info exists ::env(FLAT_PRODUCT)] ? $::env(FLAT_PRODUCT) : "wde"}]

# Release 2.0, or the eight-stream derivative on release 2.0's staging buffer
switch -- $product {
  wde     { lassign {wde_top wde_lane} top lane }
  wde8    { lassign {wde8_top wde8_lane} top lane }
  default {
    puts "flat: FAIL unknown product $product"
    exit 1
  }
}
set partitions [list u_lane0 $lane u_lane1 $lane u_lane2 $lane u_lane3 $lane u_stage wde_stage]
set levels     [list $lane wde_stage $top]
set missing    {}
set broken     {}
set boundary   {}
set shortest   {}

puts "flat: corner $corner, mode $mode[expr {$product eq "wde" ? "" : ", product $product"}]"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The same kit files as sign-off. The SRAM views are typical only, so the
# macro arcs are an estimate at both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics of each level
# ----------------------------------------------------------------------------

# Sign-off's own netlist and extraction belong together, else the layout's
# final netlist and its extraction. The kit has one set of extraction rules,
# so the layout's single file serves both corners. A placed netlist stands in
# where no final one exists, and the level is then reported and failed.
proc level_inputs {level corner} {
  if {[file exists build/signoff/$level/layout/final.v]} {
    return [list build/signoff/$level/layout/final.v build/signoff/$level/parasitics/$corner.spef]
  }
  if {[file exists build/layout/$level/final.v]} {
    return [list build/layout/$level/final.v build/layout/$level/final.spef]
  }
  return [list build/layout/$level/place.v ""]
}

foreach level $levels {
  lassign [level_inputs $level $corner] netlist spef_of($level)
  if {![file exists $netlist]} {
    puts "flat: FAIL no netlist of $level"
    exit 1
  }
  if {![string match */final.v $netlist]} {
    lappend missing "$level has no final netlist, $netlist read"
  }
  puts "flat: read $netlist"
  read_verilog $netlist
}

if {[catch {link_design $top} message]} {
  puts "flat: FAIL link_design $top: $message"
  exit 1
}

# Extraction writes '|' as the divider when names hold '/', and the reader
# must then be told so.
proc read_level_spef {file path} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {$divider ne "/"} {
    if {[info commands sta::set_path_divider] eq ""} {
      return "its divider is '$divider', which this timer cannot be told"
    }
    sta::set_path_divider $divider
  }
  if {$path eq ""} {
    set failed [catch {read_spef $file} message]
  } else {
    set failed [catch {read_spef -path $path $file} message]
  }
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
  return [expr {$failed ? $message : ""}]
}

set spef_reads [list $top {}]
foreach {instance level} $partitions {
  lappend spef_reads $level $instance
}
foreach {level instance} $spef_reads {
  set spef $spef_of($level)
  set where [expr {$instance eq "" ? "the top" : $instance}]
  if {$spef eq ""} {
    lappend missing "no parasitics for $where, whose level is not routed"
    continue
  }
  if {![file exists $spef]} {
    lappend missing "no parasitics for $where ($spef)"
    continue
  }
  set problem [read_level_spef $spef $instance]
  if {$problem ne ""} {
    lappend missing "parasitics of $where could not be read: $problem"
  } else {
    puts "flat: read $spef for $where"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers
# (at_mean_arrival in the SDC), which the SDC adds only once it is told that
# the tree is built; without this, every port path is timed from an ideal
# clock edge against registers that see the clock some 580 ps later.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode

# The top's port budgets count from the mean arrival at the top's own
# registers, since its sign-off reads the partitions as blocks. In the flat
# netlist the partitions' registers would outnumber the top's ten to one and
# move that mean by about 20 ps, so the helper that the constraints source
# is made to leave them out.
rename source flat_source
proc source {args} {
  uplevel 1 [list flat_source {*}$args]
  if {![string match */signoff/sdc.tcl [lindex $args end]]} {
    return
  }
  # The helper keeps its register arrivals in one of two procs, by timer.
  if {[info commands ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
      set found [::clock_arrival::all_sinks $clock]
      dict for {corner pins} $found {
        dict for {pin latency} $pins {
          if {[regexp {^u_(lane[0-3]|stage)/} [get_full_name $pin]]} {
            dict unset found $corner $pin
          }
        }
      }
      return $found
    }
  } elseif {[info commands ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found [::clock_arrival::all_latencies $skip]
      dict for {clock pins} $found {
        dict for {pin corners} $pins {
          if {[regexp {^u_(lane[0-3]|stage)/} [get_full_name $pin]]} {
            dict unset found $clock $pin
          }
        }
      }
      return $found
    }
  } else {
    error "the clock arrival helper has neither of the procs that the flat check narrows"
  }
}
read_sdc flow/sdc/$top.sdc
rename source {}
rename flat_source source
set_propagated_clock [all_clocks]

# The partitions' SRAMs have typical views only, and their own constraints
# derate them by 10%, as sign-off does.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

if {$plant} {
  set_clock_uncertainty -setup 2000 [get_clocks core_clk]
  puts "flat: self-test, 2 ns of setup uncertainty planted on core_clk"
}

report_parasitic_annotation

# ----------------------------------------------------------------------------
# Slack of the endpoints of each instance and of the top
# ----------------------------------------------------------------------------

set groups [concat [dict keys $partitions] top]
foreach group $groups {
  foreach side {setup hold} {
    set worst($group,$side) 1e30
    set total($group,$side) 0.0
    set pin_of($group,$side) ""
  }
  set endpoints($group) 0
  set unconstrained($group) 0
}

foreach pin [sta::endpoints] {
  set name  [get_full_name $pin]
  set first [lindex [split $name /] 0]
  set group [expr {[dict exists $partitions $first] && [string first / $name] > 0 ? $first : "top"}]
  incr endpoints($group)
  set timed 0
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set timed 1
    if {$slack < $worst($group,$side)} {
      set worst($group,$side) $slack
      set pin_of($group,$side) $pin
    }
    if {$slack < 0} {
      set total($group,$side) [expr {$total($group,$side) + $slack}]
    }
  }
  if {!$timed} {
    incr unconstrained($group)
  }
}

# Slacks are in the library's unit, ps for this kit.
set failed 0
puts [format "flat: %-8s %12s %12s %12s %12s %9s %6s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS" endpoints untimed]
foreach group $groups {
  set row {}
  foreach side {setup hold} {
    set wns $worst($group,$side)
    if {$wns > 1e29} {
      lappend row "-" "-"
      lappend missing "$group has no timed $side endpoint"
      continue
    }
    lappend row [format %.1f $wns] [format %.1f $total($group,$side)]
    if {$wns < 0} {
      set failed 1
    }
  }
  puts [format "flat: %-8s %12s %12s %12s %12s %9d %6d" $group {*}$row $endpoints($group) $unconstrained($group)]
}
puts "flat: slacks in ps at $corner, mode $mode"

# Worst path of each group that fails
foreach group $groups {
  foreach {side delay} {setup max hold min} {
    if {$pin_of($group,$side) ne "" && $worst($group,$side) < 0} {
      puts "\nWorst $side path ending in $group"
      report_checks -path_delay $delay -to $pin_of($group,$side) -format full_clock_expanded -digits 1
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers of each group
# ----------------------------------------------------------------------------

# Mean of early and late arrival at the rising-edge registers, without
# macros and clock gates, as the port budgets count it.
proc group_of {name partitions} {
  set first [lindex [split $name /] 0]
  if {[dict exists $partitions $first] && [string first / $name] > 0} {
    return $first
  }
  return top
}

foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    continue
  }
  lappend arrivals([group_of [get_full_name $pin] $partitions]) [expr {($late + $early) / 2.0}]
}

puts ""
puts [format "flat: %-8s %9s %9s %9s %9s %10s %10s" group registers mean min max "clock pin" "insertion"]
foreach group $groups {
  if {![info exists arrivals($group)]} {
    lappend missing "no clocked register found in $group"
    set mean_arrival($group) 0.0
    continue
  }
  set values $arrivals($group)
  set mean_arrival($group) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$group eq "top"} {
    set pin_arrival 0.0
  } else {
    set pin_arrival [get_property [get_pins $group/core_clk] arrival_max_rise]
  }
  puts [format "flat: %-8s %9d %9.1f %9.1f %9.1f %10.1f %10.1f" $group [llength $values] $mean_arrival($group) \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pin_arrival [expr {$mean_arrival($group) - $pin_arrival}]]
}
puts "flat: core_clk arrival in ps from the core_clk port; insertion is the mean less the arrival at the group's clock pin"

# ----------------------------------------------------------------------------
# Launch and capture clock arrival of each group's worst path
# ----------------------------------------------------------------------------

proc launch_arrival {path side} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return "port"
  }
  set property [expr {$side eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
  foreach pin [get_pins -of_objects [get_cells [get_full_name [$start instance]]]] {
    if {[get_property $pin is_register_clock]} {
      return [format %.1f [get_property $pin $property]]
    }
  }
  return "-"
}

proc worst_path {delay args} {
  lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

puts ""
puts [format "flat: %-8s %-5s %9s %9s %9s  %s" group side slack launch capture "start, end"]
foreach group $groups {
  foreach {side delay} {setup max hold min} {
    if {$pin_of($group,$side) eq ""} {
      continue
    }
    set path [worst_path $delay -to $pin_of($group,$side)]
    if {$path eq ""} {
      lappend missing "no $side path found to [get_full_name $pin_of($group,$side)]"
      continue
    }
    set start [get_property $path startpoint]
    set capture [format %.1f [expr {[$path target_clk_delay] * 1e12}]]
    puts [format "flat: %-8s %-5s %9.1f %9s %9s  %s, %s" $group $side [get_property $path slack] \
      [launch_arrival $path $side] $capture [get_full_name $start] [get_full_name [get_property $path endpoint]]]
  }
}
puts "flat: launch is the clock arrival at the start register's clock pin, capture at the end register's, in ps"

# ----------------------------------------------------------------------------
# Port budgets of the partitions
# ----------------------------------------------------------------------------

# The budgets are read from each partition's own constraints, which are run
# in a child interpreter that records the port delays and knows no other
# command, so a constraint that it cannot follow stops the check.
proc partition_budgets {sdc mode} {
  set child [interp create]
  $child eval {
    set ::recorded {}
    proc get_ports {args} {
      set direction any
      if {[lindex $args 0] eq "-filter"} {
        regexp {direction == (\w+)} [lindex $args 1] -> direction
        set args [lrange $args 2 end]
      }
      list PORTS $direction [join $args]
    }
    proc delay {kind args} {
      set clock ""
      set value ""
      set bound ""
      set ports ""
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -clock          { set clock [lindex $args [incr i]] }
          -reference_pin  { incr i }
          -max            { set bound max ; set value [lindex $args [incr i]] }
          -min            { set bound min ; set value [lindex $args [incr i]] }
          default         { set ports $word }
        }
      }
      if {[lindex $ports 0] ne "PORTS" || $bound eq "" || ![string is double -strict $value]} {
        error "a port delay that the budget check cannot follow: $kind $args"
      }
      lappend ::recorded [list $kind [lindex $ports 1] [lindex $ports 2] $bound $value]
    }
    proc set_input_delay  {args} { delay input {*}$args }
    proc set_output_delay {args} { delay output {*}$args }
    proc at_mean_arrival {clock} { list -clock $clock }
    rename source read_constraints
    proc source {file} {}
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate
                     set_driving_cell set_load} {
      proc $command {args} {}
    }
    proc get_clocks {args} { return $args }
    proc get_lib_cells {args} { return $args }
    proc all_inputs {} { return {} }
    proc all_outputs {} { return {} }
  }
  $child eval [list set ::SIGNOFF_MODE $mode]
  set failed [catch {$child eval [list read_constraints $sdc]} message]
  set recorded [$child eval {set ::recorded}]
  interp delete $child
  if {$failed} {
    error $message
  }
  return $recorded
}

set period [get_property [get_clocks core_clk] period]
set setup_uncertainty 30.0
set hold_uncertainty 8.0

# Each budget row of each instance: the worst arrival at its input pins, or
# the required time at its output pins, taken from the mean clock arrival of
# the instance's registers, and held to the row's delay.
puts ""
puts [format "flat: %-8s %-6s %-26s %-3s %8s %9s %6s  %s" instance side ports bound budget flat pins "worst pin"]
foreach {instance level} $partitions {
  if {[catch {partition_budgets flow/sdc/$level.sdc $mode} rows]} {
    lappend missing "the budgets of $level could not be read: $rows"
    continue
  }
  set reference $mean_arrival($instance)
  foreach row $rows {
    lassign $row kind direction patterns bound budget
    if {$direction eq "any"} {
      set direction $kind
    }
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet -filter "direction == $direction" $instance/$pattern] {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      lappend missing "$instance: no pin matches the budget of $patterns"
      continue
    }
    set worst_value ""
    set worst_pin ""
    set timed 0
    foreach pin $pins {
      if {$kind eq "input"} {
        if {$bound eq "max"} {
          set value [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        } else {
          set value [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        }
      } else {
        if {$bound eq "max"} {
          set value [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max]}]
        } else {
          set value [expr {[get_property $pin arrival_min_rise] - [get_property $pin slack_min]}]
        }
      }
      if {![string is double -strict $value] || abs($value) > 1e20} {
        continue
      }
      incr timed
      # The delay that this pin's flat timing amounts to
      switch -- $kind,$bound {
        input,max  { set effective [expr {$value - $reference}] }
        input,min  { set effective [expr {$value - $reference}] }
        output,max { set effective [expr {$reference + $period - $setup_uncertainty - $value}] }
        output,min { set effective [expr {$reference + $hold_uncertainty - $value}] }
      }
      set worse [expr {$bound eq "max" ? $worst_value eq "" || $effective > $worst_value : $worst_value eq "" || $effective < $worst_value}]
      if {$worse} {
        set worst_value $effective
        set worst_pin [get_full_name $pin]
      }
    }
    if {!$timed} {
      # Scan enable is held by case analysis, so its pins carry no arrival.
      puts [format "flat: %-8s %-6s %-26s %-3s %8.1f %9s %6d  %s" $instance $kind [join $patterns] $bound $budget "untimed" [llength $pins] "-"]
      continue
    }
    set held [expr {$bound eq "max" ? $worst_value <= $budget : $worst_value >= $budget}]
    puts [format "flat: %-8s %-6s %-26s %-3s %8.1f %9.1f %6d  %s%s" $instance $kind [join $patterns] $bound $budget $worst_value $timed $worst_pin \
      [expr {$held ? "" : "  BUDGET BROKEN"}]]
    lappend boundary [list $instance $kind [join $patterns] [expr {$bound eq "max" ? "setup" : "hold"}] $pins]
    if {$kind eq "input" && $bound eq "min"} {
      lappend shortest [list $instance [join $patterns] $worst_pin $reference]
    }
    if {!$held} {
      lappend broken "$instance $kind [join $patterns] $bound: flat $worst_value ps against a budget of $budget ps"
    }
  }
}
puts "flat: budgets in ps from the mean clock arrival of the instance's registers; an input's max and min are arrival"
puts "flat: times at its pins, an output's max and min the delay and hold time that the flat path beyond the pin needs"


# ----------------------------------------------------------------------------
# Shortest arrival at each input budget row
# ----------------------------------------------------------------------------

# The earliest path to the row's earliest pin, split into the launching
# register's clock offset from the instance's mean, its clock-to-output
# time, and the cells and wires up to the pin, from which the minimum
# budgets are derived.
puts ""
puts [format "flat: %-8s %-26s %9s %9s %9s %9s %9s %9s  %s" instance ports offset clock-q cells wires arrival crpr "start, pin"]
# The path through the pin, split up to the first cell pin inside the
# instance: launching clock offset, clock-to-output, cells and wires.
proc split_path {path instance reference} {
  set launch [launch_arrival $path hold]
  set points [get_property $path points]
  set first [lindex $points 0]
  if {[string is double -strict $launch]} {
    set offset [expr {$launch - $reference}]
    set clock_q [expr {[get_property $first arrival] - $launch}]
  } else {
    set offset [expr {[get_property $first arrival] - $reference}]
    set clock_q 0.0
  }
  set cells 0.0
  set wires 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set here [get_property $point pin]
    set there [get_property $previous pin]
    if {[string match $instance/* [get_full_name $here]]} {
      set wires [expr {$wires + $step}]
      return [list $offset $clock_q $cells $wires [expr {[get_property $point arrival] - $reference}] \
        [get_full_name [get_property $first pin]] [expr {[$path crpr] * 1e12}]]
    }
    if {![get_property $here is_port] && ![get_property $there is_port]
        && [get_full_name [$here instance]] eq [get_full_name [$there instance]]} {
      set cells [expr {$cells + $step}]
    } else {
      set wires [expr {$wires + $step}]
    }
    set previous $point
  }
  return ""
}

foreach entry $shortest {
  lassign $entry instance ports pin_name reference
  set best ""
  foreach path [find_timing_paths -path_delay min -through [get_pins $pin_name] -group_path_count 50 -endpoint_path_count 1] {
    set parts [split_path $path $instance $reference]
    if {$parts ne "" && ($best eq "" || [lindex $parts 4] < [lindex $best 4])} {
      set best $parts
    }
  }
  if {$best eq ""} {
    lappend missing "$instance: no hold path into the instance through $pin_name"
    continue
  }
  lassign $best offset clock_q cells wires arrival start crpr
  puts [format "flat: %-8s %-26s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s, %s" $instance $ports $offset $clock_q $cells $wires $arrival \
    $crpr $start $pin_name]
}
puts "flat: in ps to the first cell pin inside the instance; offset is the launching clock's arrival, or the port's, less the instance's mean;"
puts "flat: crpr is the credit for the clock path that the launching and capturing registers share, on the same path"

# ----------------------------------------------------------------------------
# Skew across the partition boundaries
# ----------------------------------------------------------------------------

# The worst path through each budget row's pins, with the clock arrival at
# the register that launches it and at the one that captures it.
puts ""
puts [format "flat: %-8s %-6s %-26s %-5s %9s %9s %9s %7s  %s" instance side ports check slack launch capture skew "start, end"]
foreach entry $boundary {
  lassign $entry instance kind ports side pins
  set path [worst_path [expr {$side eq "setup" ? "max" : "min"}] -through $pins]
  if {$path eq ""} {
    lappend missing "$instance: no $side path through the pins of $ports"
    continue
  }
  set launch [launch_arrival $path $side]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set end [get_property $path endpoint]
  set skew [expr {[string is double -strict $launch] && ![get_property $end is_port] ? [format %.1f [expr {$capture - $launch}]] : "-"}]
  set capture [expr {[get_property $end is_port] ? "port" : [format %.1f $capture]}]
  puts [format "flat: %-8s %-6s %-26s %-5s %9.1f %9s %9s %7s  %s, %s" $instance $kind $ports $side [get_property $path slack] \
    $launch $capture $skew [get_full_name [get_property $path startpoint]] [get_full_name $end]]
}
puts "flat: skew is the capture clock arrival less the launch clock arrival, in ps"

# On request, the worst flat hold path through each hold buffer of every
# level, for the breakdown of hold buffers by class.
if {[info exists ::env(FLAT_HOLD_CSV)]} {
  source scripts/hold_paths.tcl
  set buffers {}
  foreach cell [get_cells -quiet -hierarchical *hold*] {
    if {[hold_buffer_name [get_full_name $cell]]} {
      lappend buffers $cell
    }
  }
  if {[write_hold_paths $::env(FLAT_HOLD_CSV) $buffers] > 0} {
    lappend missing "hold buffers without a timed path in $::env(FLAT_HOLD_CSV)"
  }
}

# The planted uncertainty must make every group fail setup.
if {$plant} {
  set caught 1
  foreach group $groups {
    if {!($worst($group,setup) < 0)} {
      set caught 0
    }
  }
  puts "flat: self-test, planted setup failure [expr {$caught ? {caught in every group} : {MISSED}}]"
  exit [expr {!$caught}]
}

foreach reason $missing {
  puts "flat: FAIL $reason"
}
foreach reason $broken {
  puts "flat: FAIL budget $reason"
}
if {$failed} {
  puts "flat: FAIL negative slack at $corner in mode $mode"
}
if {$failed || [llength $missing] > 0 || [llength $broken] > 0} {
  puts "flat: FAIL"
  exit 1
}
puts "flat: PASS"
exit 0
