# The port budgets count from the register whose clock arrives nearest the mean. Flat timing credits the
# clock path that a port register shares with that reference, which no neighbour's clock can share, so
# among the registers within a few picoseconds of the mean the one is taken whose clock path leaves the
# paths of the port registers highest in the tree.

# registers' clock pins with their largest distance from the mean arrival over the corners, nearest first
proc port_reference_ranked { clock } {
  set ranked {}
  if { [info commands ::clock_arrival::measure] ne "" } {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set off 0.0
      dict for {corner time} $corners { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
      lappend ranked [list [sta::time_sta_ui $off] [get_full_name $pin] $pin]
    }
  } else {
    set found [::clock_arrival::sinks $clock]
    set offsets [dict create]
    dict for {corner pins} $found {
      set mean [::clock_arrival::mean $pins]
      dict for {pin time} $pins {
        set off [expr {abs($time - $mean)}]
        if { ![dict exists $offsets $pin] || [dict get $offsets $pin] < $off } { dict set offsets $pin $off }
      }
    }
    dict for {pin off} $offsets { lappend ranked [list $off [get_full_name $pin] $pin] }
  }
  lsort -real -index 0 [lsort -index 1 $ranked]
}

# cells of the clock path above a clock pin, from the root down
proc port_reference_path { pin } {
  set path {}
  for { set level 0 } { $level < 64 } { incr level } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [llength [get_ports -quiet -of_objects $net]] } break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } break
    set cell [get_cells -of_objects $driver]
    set path [linsert $path 0 [get_full_name $cell]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] > 1 } { set inputs [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"] }
    if { [llength $inputs] != 1 } break
    set pin $inputs
  }
  return $path
}

# the words '-clock CLOCK -reference_pin PIN' for ports of the clock; '-clock CLOCK' before the tree
proc port_reference { clock { tolerance 2.0 } } {
  set words [at_mean_arrival $clock]
  if { "-reference_pin" ni $words } { return $words }

  # clock-path cells of the registers on port paths
  set port_cells [dict create]
  set registers [concat \
    [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only] \
    [get_fanout -from [all_inputs -no_clocks] -flat -only_cells -endpoints_only]]
  foreach register $registers {
    foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1 && direction == input"] {
      foreach cell [port_reference_path $clock_pin] { dict set port_cells $cell 1 }
    }
  }

  # among the registers near the mean, the one whose clock path shares the fewest levels with them
  set ranked [port_reference_ranked $clock]
  set nearest [lindex $ranked 0 0]
  set best {}
  foreach item $ranked {
    lassign $item off name pin
    if { $off > $nearest + $tolerance } break
    set shared 0
    foreach cell [port_reference_path $pin] {
      if { ![dict exists $port_cells $cell] } break
      incr shared
    }
    if { ![llength $best] || $shared < [lindex $best 0] } { set best [list $shared $off $name $pin] }
  }
  set ::port_reference_chosen($clock) [lrange $best 0 2]
  list -clock [lindex $words 1] -reference_pin [lindex $best 3]
}
