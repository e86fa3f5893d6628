set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# core edges
set core [$block getCoreArea]
set ::core_top [expr {double([$core yMax]) / $dbu}]

# every macro stands with its pin edge facing east (MY) or west (R0), the top one of a column with its top
# inside the core's north edge and each one below it a halo and a channel under the one above. The pin edge
# goes onto the M5 track grid, moved away from the die edge. The pins lie a whole number of M4 pitches above
# the macro's south edge, so the macro steps down from its top to the highest place whose pins are on the M4
# tracks: less than one pitch, since the edge no longer falls on the track grid at every row count.
proc place_standing { name x orientation {top_limit {}} } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 913 "no macro $name"
  }
  if { $top_limit eq {} } { set top_limit $::core_top }
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$top_limit - $height}]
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
  if { $top > $top_limit + 1e-6 || $top_limit - $top >= double($y_step) / $dbu } {
    utl::error FLW 915 "top of $name at [format %.3f $top] um is not within one M4 pitch below [format %.3f $top_limit] um"
  }
  utl::info FLW 916 "$name: south edge [format %.3f $y] um, top [format %.3f [expr {$::core_top - $top}]] um below the core edge"
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# a column of macros from north to south at x, each under the one above by a halo and a channel; the
# column's east edge is returned
proc place_column { column x orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_limit $::core_top
  set east $x
  foreach name [split $column /] {
    set east [expr {max($east, [place_standing $name $x $orientation $top_limit])}]
    set south [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu}]
    set top_limit [expr {$south - $::env(MACRO_ROWS_HALO_Y) - $::env(MACRO_CHANNEL)}]
  }
  return $east
}

# instruction banks at the west end, pins east, each pin edge facing a channel or the fetch logic. In the
# strip the high halves carry the control slot that predecode reads, so they stand nearest the thread
# contexts.
set x 0.0
foreach column $::env(INSTRUCTION_MACROS) {
  set x [expr {[place_column $column $x MY] + $::env(MACRO_CHANNEL)}]
}

# local-store banks at the east end, pins west, the last column against the east edge
set x $::die_width
foreach column [lreverse $::env(LOCAL_STORE_MACROS)] {
  set width 0.0
  foreach name [split $column /] {
    set width [expr {max($width, double([[[$block findInst $name] getMaster] getWidth]) / $dbu)}]
  }
  place_column $column [expr {$x - $width}] R0
  foreach name [split $column /] {
    set x [expr {min($x, double([[[$block findInst $name] getBBox] xMin]) / $dbu - $::env(MACRO_CHANNEL))}]
  }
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

# pin spans: the strip's from its configuration; otherwise found from the placed macro groups and the die,
# the DMA pins between the groups on the north edge and the south pins in the strip's order
set middle [expr {$::die_width / 2}]
if { ![env_var_exists_and_non_empty DMA_PINS] } {
  set west_inner 0.0
  foreach name [split [join $::env(INSTRUCTION_MACROS)] " /"] {
    set west_inner [expr {max($west_inner, double([[[$block findInst $name] getBBox] xMax]) / $dbu)}]
  }
  set east_inner $::die_width
  foreach name [split [join $::env(LOCAL_STORE_MACROS)] " /"] {
    set east_inner [expr {min($east_inner, double([[[$block findInst $name] getBBox] xMin]) / $dbu)}]
  }
  set channel $::env(MACRO_CHANNEL)
  set register_count [llength [ports_matching cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*]]
  set scan_count [llength [ports_matching scan_*]]
  set register_from [expr {$middle + 6}]
  set register_to [expr {$register_from + ($east_inner - $channel - $middle - 9) * $register_count / double($register_count + $scan_count)}]
  set ::env(DMA_PINS) [format "%.3f %.3f" [expr {$west_inner + $channel}] [expr {$east_inner - $channel}]]
  set ::env(DISPATCH_PINS) [format "%.3f %.3f" [expr {$west_inner + $channel}] [expr {$middle - 4}]]
  set ::env(REGISTER_PINS) [format "%.3f %.3f" $register_from $register_to]
  set ::env(SCAN_PINS) [format "%.3f %.3f" [expr {$register_to + 3}] [expr {$east_inner - $channel}]]
  foreach span {DMA_PINS DISPATCH_PINS REGISTER_PINS SCAN_PINS} {
    utl::info FLW 917 "$span from the macro groups: $::env($span) um"
  }
}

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
