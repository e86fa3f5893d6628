# The router stops early once the violations at the turned instruction banks' pins, which have no legal
# access, stop it from closing, and can leave a few violations in the logic. Those are mended here, and
# the routing stops if any violation lies away from the turned macros' pin edges.
proc finish_routing { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [finish_route]
  detailed_route -check_only -output_drc $report -verbose 0

  set edges {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MYR90 R270 MXR90} } continue
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }

  set handle [open $report]
  set text [read $handle]
  close $handle
  set at_macros 0
  set elsewhere {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set inside 0
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      if { $x0 * $dbu >= $ex0 && $x1 * $dbu <= $ex1 && $y0 * $dbu >= $ey0 && $y1 * $dbu <= $ey1 } { set inside 1 }
    }
    if { $inside } { incr at_macros } else { lappend elsewhere "($x0, $y0)" }
  }
  utl::info FLW 966 "$left router violations left, $at_macros of them at the turned macros"
  if { [llength $elsewhere] } {
    utl::error FLW 967 "[llength $elsewhere] router violations away from the turned macros, first at [lrange $elsewhere 0 4]"
  }
}

finish_routing [expr {[info exists ::route_report] ? $::route_report : "$::env(REPORTS_DIR)/5_route_drc_final.rpt"}]
