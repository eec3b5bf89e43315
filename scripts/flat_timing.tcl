# ============================================================================
# flat_timing.tcl   Flat timing of the top and its partitions
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set plant  [expr {[info exists ::env(FLAT_PLANT)] && $::env(FLAT_PLANT) eq "1"}]

set partitions {u_lane0 wde_lane u_lane1 wde_lane u_lane2 wde_lane u_lane3 wde_lane u_stage wde_stage}
set levels     {wde_lane wde_stage wde_top}
set missing    {}

puts "flat: corner $corner, mode $mode"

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

if {[catch {link_design wde_top} message]} {
  puts "flat: FAIL link_design wde_top: $message"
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

set spef_reads [list wde_top {}]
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

set ::SIGNOFF_MODE $mode
read_sdc flow/sdc/wde_top.sdc
set_propagated_clock [all_clocks]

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
if {$failed} {
  puts "flat: FAIL negative slack at $corner in mode $mode"
}
if {$failed || [llength $missing] > 0} {
  puts "flat: FAIL"
  exit 1
}
puts "flat: PASS"
exit 0
