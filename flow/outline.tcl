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
set macro_height 0.0
set row_length 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    set row_length [expr {$row_length + double([$master getWidth]) / $dbu + $::env(MACRO_CHANNEL)}]
    continue
  }
  set scan_name [regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_}]
  if { $scan_name ne [$master getName] } {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# core at the target utilization, taps counted from the rows it holds. The tap step staggers the taps of
# neighbouring rows, so each row holds one every twice the tap distance, plus its two end caps.
set tap_area [area_um2 [$db findMaster $::env(TAP_CELL_NAME)]]
set tap_total 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core [expr {($cell_area + $macro_area + $tap_total) / $::env(UTILIZATION)}]
  set height [expr {sqrt($core / $::env(ASPECT))}]
  set width [expr {$height * $::env(ASPECT)}]
  set rows [expr {$height / $row_height}]
  set tap_total [expr {$rows * ($width / (2 * $::env(TAP_DISTANCE)) + 2) * $tap_area}]
}

# core rows and a width on both the site and the M5 track grid
set grid [expr {8 * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $grid) * $grid}]

# the macros stand in one row at each end, with rows below them and the middle columns between
set least_height [expr {$macro_height + $::env(ROWS_BELOW_MACROS_MIN)}]
set least_width [expr {$row_length + $::env(MIDDLE_MIN)}]
if { $height < $least_height || $width < $least_width } {
  utl::error FLW 901 "outline [format %.2f $width] x [format %.2f $height] um is below the macro rows and columns ([format %.2f $least_width] x [format %.2f $least_height] um)"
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

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cells_um2 [format %.1f $cell_area]"
puts $report "flops_counted_as_scan $flops"
puts $report "macros_um2 [format %.1f $macro_area]"
puts $report "taps_um2 [format %.1f $tap_total]"
puts $report "utilization_target $::env(UTILIZATION)"
puts $report "aspect $::env(ASPECT)"
puts $report "outline_measured_um $measured"
puts $report "die_area_um $::env(DIE_AREA)"
puts $report "core_area_um $::env(CORE_AREA)"
close $report
utl::info FLW 902 "outline from [format %.1f $cell_area] um2 of cells and [format %.1f $macro_area] um2 of macros: die $::env(DIE_AREA)"
