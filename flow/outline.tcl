set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found ne "NULL" } { set site $found }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# measured areas, every flop at its scan-flop area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set scan_name [regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_}]
  if { $scan_name ne [$master getName] } {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# macro groups: columns from west to east, each a stack of macros from north to south ('/' in the list).
# A column is as wide as its widest macro, and a group spans its columns and the channels between them.
proc macro_columns { names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  foreach column $names {
    set width 0.0
    set heights {}
    foreach name [split $column /] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 903 "no macro $name"
      }
      set master [$inst getMaster]
      set width [expr {max($width, double([$master getWidth]) / $dbu)}]
      lappend heights [expr {double([$master getHeight]) / $dbu}]
    }
    lappend columns [list $width $heights]
  }
  return $columns
}
proc group_width { columns } {
  set width [expr {-$::env(MACRO_CHANNEL)}]
  foreach column $columns {
    set width [expr {$width + [lindex $column 0] + $::env(MACRO_CHANNEL)}]
  }
  return $width
}
proc stack_height { column } {
  set height [expr {-$::env(MACRO_ROWS_HALO_Y) - $::env(MACRO_CHANNEL)}]
  foreach macro_height [lindex $column 1] {
    set height [expr {$height + $macro_height + $::env(MACRO_ROWS_HALO_Y) + $::env(MACRO_CHANNEL)}]
  }
  return $height
}
set west_columns [macro_columns $::env(INSTRUCTION_MACROS)]
set east_columns [macro_columns $::env(LOCAL_STORE_MACROS)]

# spare cells: the clusters of the trial spare plan on this outline (SPARE_CLUSTERS), each of the mix of
# SPARE_MIX and a tie cell. They join after global placement and count into the starting figure.
set cluster_area [area_um2 [$db findMaster $::env(SPARE_TIE)]]
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] kind cell count
  set cluster_area [expr {$cluster_area + $count * [area_um2 [$db findMaster $cell]]}]
}
set spare_total [expr {$::env(SPARE_CLUSTERS) * $cluster_area}]

# taps as the tap step places them: an end cap at each end of a row piece, and taps on a pitch of twice
# the tap distance, offset by one distance on every other row, with the first and last row of the core
# taking one every distance. A row is cut by every macro whose halo it meets, and the pieces shorter than
# ROW_MIN_WIDTH (in the channels and at the die edges) go.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [area_um2 $tap_master]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set distance [expr {floor($::env(TAP_DISTANCE) / $site_width) * $site_width}]
proc taps_in_piece { length row rows distance tap_width } {
  set room [expr {$length - $tap_width - 1e-6}]
  if { $row == 0 || $row == $rows - 1 } {
    set inner [expr {int(floor($room / $distance))}]
  } else {
    set offset [expr {$row % 2 ? 2 * $distance : $distance}]
    set inner [expr {$room > $offset ? int(floor(($room - $offset) / (2 * $distance))) + 1 : 0}]
  }
  return [expr {$inner + 2}]
}

# a column meets a row where any of its macros, tops down from the core's north edge, does with its halo
proc column_meets_row { column height bottom top } {
  set macro_top $height
  foreach macro_height [lindex $column 1] {
    set macro_bottom [expr {$macro_top - $macro_height}]
    if { $top > $macro_bottom - $::env(MACRO_ROWS_HALO_Y) && $bottom < $macro_top + $::env(MACRO_ROWS_HALO_Y) } {
      return 1
    }
    set macro_top [expr {$macro_bottom - $::env(MACRO_ROWS_HALO_Y) - $::env(MACRO_CHANNEL)}]
  }
  return 0
}
proc taps_in_core { width height } {
  upvar #0 outline_model model
  dict with model {
    set rows [expr {int(round($height / $row_height))}]
    set taps 0
    for { set row 0 } { $row < $rows } { incr row } {
      set bottom [expr {$row * $row_height}]
      set top [expr {$bottom + $row_height}]
      set blocked {}
      set x 0.0
      foreach column $west {
        if { [column_meets_row $column $height $bottom $top] } {
          lappend blocked [list [expr {$x - $halo_x}] [expr {$x + [lindex $column 0] + $halo_x}]]
        }
        set x [expr {$x + [lindex $column 0] + $channel}]
      }
      set x $width
      foreach column [lreverse $east] {
        set x [expr {$x - [lindex $column 0]}]
        if { [column_meets_row $column $height $bottom $top] } {
          lappend blocked [list [expr {$x - $halo_x}] [expr {$x + [lindex $column 0] + $halo_x}]]
        }
        set x [expr {$x - $channel}]
      }
      set start 0.0
      foreach span [concat [lsort -real -index 0 $blocked] [list [list $width $width]]] {
        lassign $span from to
        set length [expr {min($from, $width) - $start}]
        if { $length >= $row_min } { incr taps [taps_in_piece $length $row $rows $distance $tap_width] }
        set start [expr {max($start, $to)}]
      }
    }
  }
  return $taps
}
set ::outline_model [dict create row_height $row_height halo_x $::env(MACRO_ROWS_HALO_X) channel $::env(MACRO_CHANNEL) \
  row_min $::env(ROW_MIN_WIDTH) distance $distance tap_width $tap_width west $west_columns east $east_columns]

# core at the target utilization with the taps and spares, on a width of both the site and the M5 track
# grid and a whole number of rows
set grid [expr {8 * $site_width}]
set tap_total 0.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set core [expr {($cell_area + $macro_area + $tap_total + $spare_total) / $::env(UTILIZATION)}]
  set height [expr {sqrt($core / $::env(ASPECT))}]
  set width [expr {$height * $::env(ASPECT)}]
  set height [expr {round($height / $row_height) * $row_height}]
  set width [expr {round($width / $grid) * $grid}]
  set tap_total [expr {[taps_in_core $width $height] * $tap_area}]
}

# Rounding the height to whole rows and the width to the grid one by one can leave the starting figure a
# quarter point off the target (a row moves it by about 0.18 points), so the outlines within a row and a few
# grid steps of that one are compared, and the one whose starting figure lies nearest the target is taken,
# the aspect nearest deciding a tie.
set best {}
foreach rows_off {-1 0 1} {
  set try_height [expr {$height + $rows_off * $row_height}]
  foreach steps {-4 -3 -2 -1 0 1 2 3 4} {
    set try_width [expr {$width + $steps * $grid}]
    set try_taps [expr {[taps_in_core $try_width $try_height] * $tap_area}]
    set try_figure [expr {($cell_area + $macro_area + $try_taps + $spare_total) / ($try_width * $try_height)}]
    set off [expr {abs($try_figure - $::env(UTILIZATION))}]
    set aspect_off [expr {abs($try_width / $try_height - $::env(ASPECT))}]
    if { ![llength $best] || $off < [lindex $best 0] - 1e-9 || (abs($off - [lindex $best 0]) <= 1e-9 && $aspect_off < [lindex $best 1]) } {
      set best [list $off $aspect_off $try_width $try_height]
    }
  }
}
lassign $best - - width height

# the macro groups stand at the ends, with rows below the tallest stack and the middle columns between
set stacks [lmap column [concat $west_columns $east_columns] { stack_height $column }]
set least_height [expr {[tcl::mathfunc::max {*}$stacks] + $::env(ROWS_BELOW_MACROS_MIN)}]
set least_width [expr {[group_width $west_columns] + [group_width $east_columns] + $::env(MIDDLE_MIN)}]
if { $height < $least_height || $width < $least_width } {
  utl::error FLW 901 "outline [format %.2f $width] x [format %.2f $height] um is below the macro groups and middle columns ([format %.2f $least_width] x [format %.2f $least_height] um)"
}

# the die adds the inset rows to the core. Until RTL freeze the outline follows the measured area, and
# once DIE_AREA is set in flow/config.mk this only reports.
set inset [expr {$::env(CORE_INSET_ROWS) * $row_height}]
set measured [format "%.3f %.3f %.3f %.3f" 0 0 $width [expr {$height + 2 * $inset}]]
if { ![env_var_exists_and_non_empty DIE_AREA] } {
  set ::env(DIE_AREA) $measured
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $die_x0 [expr {$die_y0 + $inset}] $die_x1 [expr {$die_y1 - $inset}]]

# the starting figure this outline gives, as the utilization check counts it from the floorplan
lassign [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0 - 2 * $inset}]] core_width core_height
set core_taps [expr {[taps_in_core $core_width $core_height] * $tap_area}]
set predicted [expr {($cell_area + $macro_area + $core_taps + $spare_total) / ($core_width * $core_height)}]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cells_um2 [format %.1f $cell_area]"
puts $report "flops_counted_as_scan $flops"
puts $report "macros_um2 [format %.1f $macro_area]"
puts $report "taps_um2 [format %.1f $core_taps]"
puts $report "spare_clusters $::env(SPARE_CLUSTERS)"
puts $report "spares_um2 [format %.1f $spare_total]"
puts $report "utilization_target $::env(UTILIZATION)"
puts $report "utilization_predicted [format %.4f $predicted]"
puts $report "aspect $::env(ASPECT)"
puts $report "outline_measured_um $measured"
puts $report "die_area_um $::env(DIE_AREA)"
puts $report "core_area_um $::env(CORE_AREA)"
close $report
utl::info FLW 902 "outline from [format %.1f $cell_area] um2 of cells, [format %.1f $macro_area] um2 of macros, [format %.1f $core_taps] um2 of taps and [format %.1f $spare_total] um2 of spares: die $::env(DIE_AREA), starting utilization [format %.2f [expr {100 * $predicted}]]%"
