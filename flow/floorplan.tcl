set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# core edges
set core [$block getCoreArea]
set ::core_top [expr {double([$core yMax]) / $dbu}]

# every macro stands with its top inside the core's north edge and its pin edge facing east (MY) or west
# (R0). The pin edge goes onto the M5 track grid, moved away from the die edge. The pins lie a whole number
# of M4 pitches above the macro's south edge, so the macro steps down from the core edge to the highest
# place whose pins are on the M4 tracks: less than one pitch, since the edge no longer falls on the track
# grid at every row count.
proc place_standing { name x orientation } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 913 "no macro $name"
  }
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$::core_top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  set pin [[$inst findITerm clk] getBBox]
  set edge [expr {$orientation eq "MY" ? [$pin xMax] : [$pin xMin]}]
  set x_offset [expr {($x_origin - $edge) % $x_step}]
  if { $x + double([[$inst getMaster] getWidth]) / $dbu / 2 > $::die_width / 2 } {
    set x_offset [expr {$x_offset - $x_step}]
  }
  set x [expr {$x + double($x_offset) / $dbu}]
  set y_offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $y_origin) % $y_step}]
  set y [expr {double([[$inst getBBox] yMin] - $y_offset) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set pin [[$inst findITerm clk] getBBox]
  if { (($y_origin - ([$pin yMin] + [$pin yMax]) / 2) % $y_step) != 0 } {
    utl::error FLW 914 "pins of $name are off the M4 tracks with the macro's south edge at [format %.3f $y] um"
  }
  set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  if { $top > $::core_top + 1e-6 || $::core_top - $top >= double($y_step) / $dbu } {
    utl::error FLW 915 "top of $name at [format %.3f $top] um is not within one M4 pitch below the core edge at [format %.3f $::core_top] um"
  }
  utl::info FLW 916 "$name: south edge [format %.3f $y] um, top [format %.3f [expr {$::core_top - $top}]] um below the core edge"
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# instruction banks in a row at the west end, pins east, each pin edge facing a channel or the fetch
# logic. The high halves carry the control slot that predecode reads, so they stand nearest the thread
# contexts.
set x 0.0
foreach name $::env(INSTRUCTION_MACROS) {
  set x [expr {[place_standing $name $x MY] + $::env(MACRO_CHANNEL)}]
}

# local-store banks in a row at the east end, pins west, bank 3 against the east edge
set x $::die_width
foreach name [lreverse $::env(LOCAL_STORE_MACROS)] {
  set inst [$block findInst $name]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_standing $name [expr {$x - $width}] R0
  set x [expr {double([[$inst getBBox] xMin]) / $dbu - $::env(MACRO_CHANNEL)}]
}

# pins. The rails at the north and south edges rise to the M5 landing straps, which an edge pin on M5 or
# M7 would cut, so the pins keep clear of every landing strap by its half width and a margin.
set first [expr {$::env(PDN_M9_OFFSET) + ($::env(PDN_STRAP_WIDTH) - $::env(PDN_LANDING_WIDTH)) / 2}]
set ::landing_straps [list $first [expr {$first + $::env(PDN_M9_PITCH) / 2.0}]]
set ::landing_pitch $::env(PDN_LANDING_PITCH)
set ::landing_clear [expr {$::env(PDN_LANDING_WIDTH) / 2 + $::env(PIN_STRAP_MARGIN)}]

proc pin_slots { from to count } {
  set slots {}
  for { set x $from } { $x < $to } { set x [expr {$x + 0.064}] } {
    set clear 1
    foreach strap $::landing_straps {
      set nearest [expr {$strap + round(($x - $strap) / $::landing_pitch) * $::landing_pitch}]
      if { abs($x - $nearest) < $::landing_clear } { set clear 0 }
    }
    if { $clear } { lappend slots $x }
  }
  if { [llength $slots] < $count } {
    utl::error FLW 912 "$count pins do not fit between the landing straps from $from to $to um"
  }
  return $slots
}

proc place_edge { ports edge from to } {
  set ports [lsort -dictionary $ports]
  set count [llength $ports]
  set slots [pin_slots $from $to $count]
  set step [expr {double([llength $slots]) / max(1, $count)}]
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set index 0
  foreach port $ports {
    set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc ports_matching { args } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set middle [expr {$::die_width / 2}]
lassign $::env(DMA_PINS) from to
set dma_request [ports_matching dma_req_*]
set dma_response [ports_matching dma_rsp_*]
place_edge $dma_request north $from [expr {($from + $to) / 2}]
place_edge $dma_response north [expr {($from + $to) / 2}] $to

lassign $::env(DISPATCH_PINS) from to
place_edge [ports_matching disp_launch_*] south $from [expr {($from + $to) / 2}]
place_edge [ports_matching disp_retire_*] south [expr {($from + $to) / 2}] $to

place_pin -pin_name clk -layer M7 -location [list [lindex [pin_slots $middle [expr {$middle + 2}] 1] 0] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [lindex [pin_slots [expr {$middle - 2}] $middle 1] end] 0] -force_to_die_boundary

lassign $::env(REGISTER_PINS) from to
set side_slots [pin_slots [expr {$from - 3}] $from 2]
place_pin -pin_name cfg_clk -layer M7 -location [list [lindex $side_slots end] 0] -force_to_die_boundary
place_pin -pin_name cfg_rst_n -layer M5 -location [list [lindex $side_slots 0] 0] -force_to_die_boundary
place_edge [ports_matching cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*] south $from $to

lassign $::env(SCAN_PINS) from to
place_edge [ports_matching scan_*] south $from $to

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if { [llength $unplaced] } {
  utl::error FLW 911 "ports without a place: [join $unplaced]"
}
