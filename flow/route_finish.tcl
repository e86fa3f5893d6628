# The router can stop with a few violations or opens left in the logic. Those are mended here: the nets of
# every violation, and of the cells beside it, are routed again, at most three times, and the routing
# stops if a violation remains.
source $::env(ROUTER_TCL)

# violations of a report, each as its nets and place
proc read_violations { report } {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  set found {}
  set nets {}
  foreach line $lines {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line all sources] } {
      set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line all x0 y0 x1 y1] } {
      lappend found [list [lmap {all name} $nets { set name }] "($x0, $y0)" [list $x0 $y0]]
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 969 "$report: $count violations, of which [llength $found] could be read"
  }
  return $found
}

proc finish_routing { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for { set round 1 } { 1 } { incr round } {
    set left [router_mend]
    router_check $report
    set violations [read_violations $report]
    utl::info FLW 966 "round $round: $left router violations left, [llength $violations] in the check"
    if { ![llength $violations] || $round == 3 } break

    # wires of the nets concerned, and of every net of the cells within a micron, go, and the router
    # routes them again
    set nets {}
    foreach item $violations { lappend nets {*}[lindex $item 0] }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach item $violations {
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
  if { [llength $violations] } {
    utl::error FLW 967 "[llength $violations] router violations left, first at [lmap item [lrange $violations 0 4] { lindex $item 1 }]"
  }
}

finish_routing [expr {[info exists ::route_report] ? $::route_report : "$::env(REPORTS_DIR)/5_route_drc_final.rpt"}]
