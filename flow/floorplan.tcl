set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# both rows are turned by 90 degrees so that the pin edge faces the channel. R90 turns it south for the
# north row and MYR90 north for the south row, with the pins at the same x in both.
proc place_bank { inst x row } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set turned_height [expr {double([$master getWidth]) / $dbu}]
  if { $row eq "north" } {
    set y [expr {$::die_height - $turned_height}]
    set orientation R90
  } else {
    set y 0.0
    set orientation MYR90
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # snapping does not work for a turned macro, so it is moved away from the die edges until its pins sit
  # on the M5 tracks across the edge and the M4 tracks along it
  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  set pin [[$inst findITerm clk] getBBox]
  set x_offset [expr {($x_origin - ([$pin xMin] + [$pin xMax]) / 2) % $x_step}]
  set y_offset [expr {($y_origin - ([$pin yMin] + [$pin yMax]) / 2) % $y_step}]
  if { $x + $turned_height / 2 > $::die_width / 2 } { set x_offset [expr {$x_offset - $x_step}] }
  if { $row eq "north" } { set y_offset [expr {$y_offset - $y_step}] }
  set x [expr {$x + double($x_offset) / $dbu}]
  set y [expr {$y + double($y_offset) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# instruction banks in the west column
lassign [macros_of fakeram_256x128] imem0 imem1
place_bank $imem0 0.0 north
place_bank $imem1 0.0 south

# local-store banks stand in their own orientation in a row against the north edge at the east end, pins
# west. The load/store logic lies below the row in one piece, and each bank's pins leave through the
# channel to its west.
proc place_standing { inst x row } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$row eq "north" ? $::die_height - $height : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact

  # pins onto the M4 tracks, and the pin edge onto the M5 track grid
  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  set pin [[$inst findITerm clk] getBBox]
  set x_offset [expr {($x_origin - [$pin xMin]) % $x_step}]
  set y_offset [expr {($y_origin - ([$pin yMin] + [$pin yMax]) / 2) % $y_step}]
  if { $row eq "north" } { set y_offset [expr {$y_offset - $y_step}] }
  set x [expr {$x + double($x_offset) / $dbu - double($x_step) / $dbu}]
  set y [expr {$y + double($y_offset) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

lassign [macros_of fakeram_256x64] lmem0 lmem1 lmem2 lmem3
set bank_width [expr {double([[$lmem0 getMaster] getWidth]) / $dbu}]
set pitch [expr {$bank_width + $::env(LOCAL_STORE_CHANNEL)}]
set east [expr {$::die_width - $bank_width}]
place_standing $lmem3 $east north
place_standing $lmem2 [expr {$east - $pitch}] north
place_standing $lmem1 [expr {$east - 2 * $pitch}] north
place_standing $lmem0 [expr {$east - 3 * $pitch}] north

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
