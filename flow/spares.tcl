set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the mix of every cluster: kind, cell and count
set mix {}
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] kind cell count
  set master [$db findMaster $cell]
  if { $master eq "NULL" } { utl::error FLW 986 "spare cell $cell of kind $kind is not in the library" }
  lappend mix [list $kind $master $count]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap term [$tie_master getMTerms] { expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]} }] 0]

# keep-out: macros with their clearance, and the core's edges
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set edge [expr {round($::env(SPARE_CORE_CLEARANCE) * $dbu)}]
set core [$block getCoreArea]
set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]

  # the side that holds the signal pins keeps a wider strip, which their wires need
  set west 0
  set east 0
  foreach term [$inst getITerms] {
    if { ![$term isInputSignal] && ![$term isOutputSignal] } continue
    set pin [$term getBBox]
    if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } { incr west } else { incr east }
  }
  if { $west >= $east } {
    lset keep 0 [expr {[$box xMin] - $pin_clearance}]
  } else {
    lset keep 2 [expr {[$box xMax] + $pin_clearance}]
  }
  lappend macros $keep
}

proc spare_overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } { return 1 }
  }
  return 0
}

# footprint of a cluster: its cells in two rows, with room to step past a tap
set widths [lmap item $mix { expr {[[lindex $item 1] getWidth] * [lindex $item 2]} }]
set footprint_x [expr {([tcl::mathop::+ {*}$widths] + [$tie_master getWidth]) * 3 / 5}]
set footprint_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc spare_allowed { x y } {
  upvar #0 spare_keep keep
  lassign $keep core edge macros footprint_x footprint_y
  set box [list [expr {$x - $footprint_x / 2}] [expr {$y - $footprint_y / 2}] [expr {$x + $footprint_x / 2}] [expr {$y + $footprint_y / 2}]]
  if { [lindex $box 0] < [$core xMin] + $edge || [lindex $box 2] > [$core xMax] - $edge
       || [lindex $box 1] < [$core yMin] + $edge || [lindex $box 3] > [$core yMax] - $edge } { return 0 }
  expr {![spare_overlaps $box $macros]}
}
set ::spare_keep [list $core $edge $macros $footprint_x $footprint_y]

# tiles of the pattern, every other row shifted by half a pitch: their cell area and registers
proc spare_tile { x y } {
  upvar #0 spare_grid grid
  lassign $grid x0 y0 pitch_x pitch_y
  set row [expr {int(floor(double($y - $y0) / $pitch_y))}]
  set shift [expr {$row % 2 ? $pitch_x / 2 : 0}]
  list [expr {int(floor(double($x - $x0 - $shift) / $pitch_x))}] $row
}
# the tile rows are laid out from the macros' south edge down: the highest row of sites stands on the
# highest row boundary whose cluster clears the macros' keep-out, so that the registers under the macros are
# served whatever the core's height, and the pattern runs on below it to the core's south edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_south [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { set macro_south [expr {min($macro_south, [[$inst getBBox] yMin])}] }
}
set top_site [expr {[$core yMin] + (($macro_south - $clearance - $footprint_y / 2 - [$core yMin]) / $row_height) * $row_height}]
set grid_y0 [expr {$top_site - $pitch_y / 2}]
set grid_y0 [expr {$grid_y0 - int(ceil(double($grid_y0 - [$core yMin]) / $pitch_y)) * $pitch_y}]
if { ($pitch_y / 2) % $row_height != 0 } { utl::error FLW 992 "half the spare pitch [expr {$pitch_y / 2}] is not a whole number of rows" }
set ::spare_grid [list [$core xMin] $grid_y0 $pitch_x $pitch_y]
utl::info FLW 991 "spare tile rows from [format %.3f [expr {double($grid_y0) / $dbu}]] um, highest sites at [format %.3f [expr {double($top_site) / $dbu}]] um under the macros' south edge at [format %.3f [expr {double($macro_south) / $dbu}]] um"
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } continue
  set box [$inst getBBox]
  lassign [spare_tile [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] column row
  dict incr tiles "$column,$row,area" [expr {[$master getWidth] * [$master getHeight]}]
  if { [$master isSequential] } { dict incr tiles "$column,$row,registers" }
}

# a site at each tile centre serves its tile where the tile holds registers; where the tile's cells are
# denser than the mean of the served tiles, two clusters a quarter pitch to either side take its place
set columns [expr {int(ceil(double([$core dx]) / $pitch_x)) + 1}]
set rows [expr {int(ceil(double([$core yMax] - $grid_y0) / $pitch_y))}]
set served {}
for { set row 0 } { $row < $rows } { incr row } {
  set y [expr {$grid_y0 + $row * $pitch_y + $pitch_y / 2}]
  set shift [expr {$row % 2 ? $pitch_x / 2 : 0}]
  for { set column -1 } { $column < $columns } { incr column } {
    set x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2 + $shift}]
    if { ![dict exists $tiles "$column,$row,registers"] } continue

    # a tile whose centre lies in a keep-out is served a quarter pitch towards the core's middle, or away
    # from it, so that the registers beside a macro's pin side keep a cluster within reach
    set reason site
    if { ![spare_allowed $x $y] } {
      set towards [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
      set reason NULL
      foreach step [list $towards [expr {-$towards}]] {
        if { [spare_allowed [expr {$x + $step * $pitch_x / 4}] $y] } {
          set x [expr {$x + $step * $pitch_x / 4}]
          set reason shifted
          break
        }
      }
      if { $reason eq "NULL" } continue
    }
    set area [dict get $tiles "$column,$row,area"]
    lappend served [list $x $y [expr {double($area) / (double($pitch_x) * $pitch_y)}] [dict get $tiles "$column,$row,registers"] $reason]
  }
}
if { ![llength $served] } { utl::error FLW 987 "no site for a spare cluster" }
set mean [expr {[tcl::mathop::+ {*}[lmap site $served { lindex $site 2 }]] / [llength $served]}]
set clusters {}
set doubled 0
set shifted 0
foreach site $served {
  lassign $site x y density registers reason
  set pair [list [expr {$x - $pitch_x / 4}] [expr {$x + $pitch_x / 4}]]
  if { $reason eq "site" && $density > $mean && [spare_allowed [lindex $pair 0] $y] && [spare_allowed [lindex $pair 1] $y] } {
    foreach at $pair { lappend clusters [list $at $y $density $registers dense] }
    incr doubled
  } else {
    lappend clusters [list $x $y $density $registers $reason]
    if { $reason eq "shifted" } { incr shifted }
  }
}

# rows by their origin, and the taps and end caps already fixed on them
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::spare_row_height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_fixed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} } continue
  set box [$inst getBBox]
  lappend ::spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# {y x orient} of the row that starts at y and holds x
proc spare_row { y x } {
  if { [dict exists $::spare_rows $y] } {
    foreach row [dict get $::spare_rows $y] {
      lassign $row start end orient
      if { $start <= $x && $x < $end } { return [list $y $start $orient] }
    }
  }
  utl::error FLW 990 "no row at $x $y for a spare cluster"
}

proc spare_blocked { x y width } {
  set height $::spare_row_height
  spare_overlaps [list $x [expr {$y - $height}] [expr {$x + $width}] [expr {$y + $height}]] $::spare_fixed
}

# each cluster: its tie cell, then the spares in two rows beside it, every input on the tie net;
# the flop is clocked by the core clock, and its scan input and output are left to the stitching of the chains
set clock_net [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set enable_net NULL
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
set plan [open $::env(SPARE_PLAN) w]
puts $plan "# cluster\tx_um\ty_um\ttile_density\ttile_registers\tsite\tcells"
set index 0
set spare_count 0
foreach cluster $clusters {
  lassign $cluster x y density registers reason
  set name [format "spare_c%03d" $index]
  set net [odb::dbNet_create $block "${name}_tie_lo"]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  [$tie findITerm $tie_pin] connect $net
  set cells [list $tie]
  foreach item $mix {
    lassign $item kind master count
    for { set number 0 } { $number < $count } { incr number } {
      set inst [odb::dbInst_create $block $master "${name}_${kind}_$number"]
      foreach term [$inst getITerms] {
        if { ![$term isInputSignal] } continue
        set pin [[$term getMTerm] getName]
        if { $kind eq "dff" && $pin eq "CLK" } {
          $term connect $clock_net
        } elseif { $kind eq "dff" && $pin eq "SE" } {
          $term connect $enable_net
        } elseif { $kind eq "dff" && $pin eq "SI" } {
          continue
        } else {
          $term connect $net
        }
      }
      if { $kind eq "dff" } { [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_${kind}_${number}_qn"] }
      lappend cells $inst
      incr spare_count
    }
  }
  # two lanes on the rows below and above the site's row boundary, on the site grid, shifted east past
  # any tap in the way; the cells stay where they are put, so that legalization moves the logic instead
  set widths [lmap inst $cells { [$inst getMaster] getWidth }]
  set half [expr {([tcl::mathop::+ {*}$widths] + 1) / 2}]
  set places {}
  set along 0
  set lane 0
  set span 0
  foreach width $widths {
    if { $lane == 0 && $along + $width > $half } {
      set lane 1
      set along 0
    }
    lappend places [list $lane $along]
    incr along $width
    set span [expr {max($span, $along)}]
  }
  set lanes [list [spare_row [expr {$y - $row_height}] $x] [spare_row $y $x]]
  set offset [expr {$x - $span / 2 - [lindex $lanes 0 1]}]
  set base [expr {[lindex $lanes 0 1] + $offset - $offset % $site_width}]
  for { set shift 0 } { $shift < 200 } { incr shift } {
    set start [expr {$base + $shift * $site_width}]
    if { ![spare_blocked $start $y $span] } break
  }
  if { $shift == 200 } { utl::error FLW 989 "no room on the rows of $name" }
  lappend ::spare_fixed [list $start [expr {$y - $row_height}] [expr {$start + $span}] [expr {$y + $row_height}]]
  foreach inst $cells place $places {
    lassign $place lane along
    lassign [lindex $lanes $lane] row_y row_x orient
    $inst setOrient $orient
    $inst setLocation [expr {$start + $along}] $row_y
    $inst setPlacementStatus FIRM
    if { ![string match SDFH* [[$inst getMaster] getName]] } { $inst setDoNotTouch 1 }
  }
  $net setDoNotTouch 1
  puts $plan [format "%s\t%.3f\t%.3f\t%.3f\t%d\t%s\t%d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $density $registers $reason [llength $cells]]
  incr index
}
close $plan
utl::info FLW 988 "[llength $clusters] spare clusters on [llength $served] sites, $doubled of them doubled above the mean density [format %.3f $mean] and $shifted shifted out of a keep-out: $spare_count spare cells and [llength $clusters] tie cells"
