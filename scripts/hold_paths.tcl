# ============================================================================
# hold_paths.tcl   Worst hold path through each hold buffer
# ============================================================================

# Sourced once a design is loaded and timed, at a level of its own or flat.
# Writes one row for each hold buffer that the layout inserted: the worst
# minimum-delay path through its input, the path's slack, and the delay of
# the hold buffers on that path, so that the slack before repair is the
# slack less that delay. scripts/cell_breakdown.py --hold sums the rows by
# the class of endpoint that each buffer serves.

# Kind of a path's start or end pin: port, macro pin or register pin
proc hold_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    return macro
  }
  return register
}

proc hold_buffer_name {name} {
  regexp {(^|/)hold\d+$} $name
}

proc write_hold_paths {file buffers} {
  set handle [open $file w]
  puts $handle "buffer,start,start_kind,end,end_kind,slack,hold_delay,buffers_on_path"
  set missing 0
  foreach cell $buffers {
    set name [get_full_name $cell]
    set input [get_pins -quiet $name/A]
    if {$input eq ""} {
      error "hold_paths: $name has no input pin A"
    }
    set path [lindex [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      # An untimed buffer is written as such, never as a slack.
      puts $handle "$name,,,,,untimed,,"
      incr missing
      continue
    }
    # The timer has been seen to lose the points of some paths in a long
    # run (the same path read alone had them). The hold buffers in front of
    # the end are then walked back through the netlist instead, each one's
    # delay the rise in its earliest arrival from input to output.
    if {[catch {hold_path_row $path} row]} {
      set failed [catch {hold_walk_row $path} row]
    } else {
      set failed 0
    }
    if {$failed} {
      puts "hold_paths: $name: $row"
      puts $handle "$name,,,,,untimed,,"
      incr missing
      continue
    }
    puts $handle "$name,$row"
  }
  close $handle
  puts "hold_paths: [llength $buffers] hold buffers written to $file, $missing untimed"
  return $missing
}

# Start, end, slack and hold buffer delay of one path, as a CSV row
proc hold_path_row {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set delay 0.0
    set count 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && ![get_property $pin is_port] && ![get_property [get_property $previous pin] is_port]} {
        set cell_name [get_full_name [$pin instance]]
        if {$cell_name eq [get_full_name [[get_property $previous pin] instance]] && [hold_buffer_name $cell_name]} {
          set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
          incr count
        }
      }
      set previous $point
    }
    return [format "%s,%s,%s,%s,%.2f,%.2f,%d" [get_full_name $start] [hold_pin_kind $start] \
      [get_full_name $end] [hold_pin_kind $end] [get_property $path slack] $delay $count]
}

proc earliest_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc hold_walk_row {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set delay 0.0
  set count 0
  set pin $end
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell_name [get_full_name [$driver instance]]
    if {![hold_buffer_name $cell_name]} {
      break
    }
    set input [get_pins $cell_name/A]
    set delay [expr {$delay + [earliest_arrival $driver] - [earliest_arrival $input]}]
    incr count
    set pin $input
  }
  return [format "%s,%s,%s,%s,%.2f,%.2f,%d" [get_full_name $start] [hold_pin_kind $start] \
    [get_full_name $end] [hold_pin_kind $end] [get_property $path slack] $delay $count]
}
