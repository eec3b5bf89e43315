# ============================================================================
# check_placed.tcl   Placed-database checks for continuous integration
# ============================================================================

# Reads PLACED_ODB and fails on a macro outside the core or off the
# manufacturing grid, overlapping macros, or any supply pin without a net.

set placed $::env(PLACED_ODB)
read_db $placed
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Self-test: PLANT_FAULT=1 stacks the first macro on the last one and cuts
# one cell's ground pin, and the check must then fail.
if {[info exists ::env(PLANT_FAULT)] && $::env(PLANT_FAULT) eq "1"} {
  set target [[lindex $macros end] getBBox]
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setLocation [$target xMin] [$target yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
        puts "self-test: moved [[lindex $macros 0] getName], cut [$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    break
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] && [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins without a supply net"
}
puts "checked $supply_pins supply pins"

if {$supply_pins == 0} {
  fail "no supply pin found in $placed"
}
if {$failures > 0} {
  puts "check_placed: $failures failures in $placed"
  exit 1
}
puts "check_placed: pass ($placed)"
