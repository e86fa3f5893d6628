# The router stops early once the violations at the turned instruction banks' pins, which have no legal
# access, keep it from closing, and can leave a few violations or opens in the logic. Those are mended
# here: the nets of any violation away from the turned macros are routed again, at most three times. The
# routing stops if a violation away from those macros remains.
source $::env(ROUTER_TCL)

proc turned_macro_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MYR90 R270 MXR90} } continue
    set box [$inst getBBox]
    lappend edges [list [expr {double([$box xMin]) / $dbu - 1}] [expr {double([$box yMin]) / $dbu - 1}] \
      [expr {double([$box xMax]) / $dbu + 1}] [expr {double([$box yMax]) / $dbu + 1}]]
  }
  return $edges
}

# violations of a report that lie away from the turned macros, each as its nets and place
proc violations_elsewhere { report edges } {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  set found 0
  set nets {}
  set elsewhere {}
  foreach line $lines {
    if { [string match "violation type:*" $line] } {
      incr count
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line all sources] } {
      set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line all x0 y0 x1 y1] } {
      incr found
      set inside 0
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if { $x0 >= $ex0 && $x1 <= $ex1 && $y0 >= $ey0 && $y1 <= $ey1 } { set inside 1 }
      }
      if { !$inside } { lappend elsewhere [list [lmap {all name} $nets { set name }] "($x0, $y0)" [list $x0 $y0]] }
    }
  }
  if { $found != $count } {
    utl::error FLW 969 "$report: $count violations, of which $found could be read"
  }
  return $elsewhere
}

proc finish_routing { report } {
  set block [ord::get_db_block]
  set edges [turned_macro_edges]
  for { set round 1 } { 1 } { incr round } {
    set left [router_mend]
    router_check $report
    set elsewhere [violations_elsewhere $report $edges]
    utl::info FLW 966 "round $round: $left router violations left, [llength $elsewhere] away from the turned macros"
    if { ![llength $elsewhere] || $round == 3 } break

    # wires of the nets concerned, and of every net of the cells within a micron, go, and the router
    # routes them again
    set nets {}
    foreach item $elsewhere { lappend nets {*}[lindex $item 0] }
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach item $elsewhere {
        lassign [lindex $item 2] x y
        if { abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 1.5 && abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y) < 1.0 } {
          foreach iterm [$inst getITerms] {
            if { [$iterm getNet] ne "NULL" } { lappend nets [[$iterm getNet] getName] }
          }
        }
      }
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } continue
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  }
  if { [llength $elsewhere] } {
    utl::error FLW 967 "[llength $elsewhere] router violations away from the turned macros, first at [lmap item [lrange $elsewhere 0 4] { lindex $item 1 }]"
  }
}

finish_routing [expr {[info exists ::route_report] ? $::route_report : "$::env(REPORTS_DIR)/5_route_drc_final.rpt"}]
