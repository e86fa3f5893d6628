# Fill is left in place through the round, since no cell moves: the router works around it, and every
# cell's master, place, orientation and status are compared with the base at the end.

set steps {}
proc step_done { name started } {
  lappend ::steps [list $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}
set_thread_count $::env(THREADS)

# base and its extraction at both corners
set started [clock milliseconds]
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]
step_done "load base" $started

# patch lines: net NAME, disconnect CELL/PIN, connect CELL/PIN NET, and in a round that may add cells, cell NAME MASTER
set started [clock milliseconds]
set arity [dict create net 2 disconnect 2 connect 3 cell 3]
set commands {}
set handle [open $::env(PATCH)]
set number 0
while { [gets $handle line] >= 0 } {
  incr number
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if { ![llength $words] } continue
  set verb [lindex $words 0]
  if { ![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb] } {
    utl::error FLW 1980 "$::env(PATCH):$number: '[string trim $line]' is none of: net NAME, disconnect CELL/PIN, connect CELL/PIN NET, cell NAME MASTER"
  }
  lappend commands [list $number {*}$words]
}
close $handle
if { ![llength $commands] } { utl::error FLW 1981 "$::env(PATCH) holds no change" }

proc patch_error { number message } {
  utl::error FLW 1982 "$::env(PATCH):$number: $message"
}

# cells and wires of the base, before anything is added
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
proc wire_marks {} {
  set marks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } continue
    set box [$wire getBBox]
    dict set marks [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $marks
}
set places_before [cell_places]
set wires_before [wire_marks]

# New cells exist from here, unplaced, so that the lines below check their pins as any other. Only a round
# that keeps placement but not the base layers may add them.
set new_cells {}
set adds_cells [expr {[info exists ::env(NEW_CELLS)] && $::env(NEW_CELLS)}]
foreach command $commands {
  lassign $command number verb first second
  if { $verb ne "cell" } continue
  if { !$adds_cells } { patch_error $number "a metal-only round adds no cell: run it with NEW_CELLS=1 as an all-layer round" }
  if { [$block findInst $first] ne "NULL" } { patch_error $number "cell $first exists already" }
  set master [[ord::get_db] findMaster $second]
  if { $master eq "NULL" } { patch_error $number "no master $second in the libraries" }
  if { [$master getType] ne "CORE" } { patch_error $number "$second is a [$master getType] cell, not a logic cell" }
  odb::dbInst_create $block $master $first
  lappend new_cells $first
}

# pins of logic cells and spares only
proc patch_pin { number reference } {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set pin [string range $reference [expr {$cut + 1}] end]
  if { $cut < 1 || $pin eq "" } { patch_error $number "'$reference' is not CELL/PIN" }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { patch_error $number "no cell $name in the base: a metal-only change can only wire existing cells and spares" }
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} } {
    patch_error $number "$name is a [$master getType] cell ([$master getName]), neither a spare nor a logic cell"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { patch_error $number "$name ([$master getName]) has no pin $pin" }
  if { [$iterm getSigType] in {POWER GROUND} } { patch_error $number "$reference is a supply pin" }
  return $iterm
}

# each line checked in order against the state the lines above leave, before any edit
set declared [dict create]
set pin_nets [dict create]
set drivers [dict create]
set touched_nets {}
set touched_pins {}
proc current_net { iterm } {
  if { [dict exists $::pin_nets $iterm] } { return [dict get $::pin_nets $iterm] }
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}
proc driver_count { name } {
  if { [dict exists $::drivers $name] } { return [dict get $::drivers $name] }
  set net [[ord::get_db_block] findNet $name]
  set count 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { incr count }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr count }
  }
  return $count
}
foreach command $commands {
  lassign $command number verb first second
  switch $verb {
    cell {}
    net {
      if { [dict exists $declared $first] || [$block findNet $first] ne "NULL" } { patch_error $number "net $first exists already" }
      dict set declared $first 1
      dict set drivers $first 0
    }
    disconnect {
      set iterm [patch_pin $number $first]
      set name [current_net $iterm]
      if { $name eq "" } { patch_error $number "$first is not connected" }
      if { [$iterm isOutputSignal] } { dict set drivers $name [expr {[driver_count $name] - 1}] }
      dict set pin_nets $iterm ""
      lappend touched_nets $name
      lappend touched_pins $first
    }
    connect {
      set iterm [patch_pin $number $first]
      set name [current_net $iterm]
      if { $name ne "" } { patch_error $number "$first is connected to $name already: disconnect it first" }
      if { ![dict exists $declared $second] } {
        set net [$block findNet $second]
        if { $net eq "NULL" } { patch_error $number "no net $second in the base, and no 'net $second' above" }
        if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { patch_error $number "$second is a supply net" }
      }
      if { [$iterm isOutputSignal] } {
        if { [driver_count $second] > 0 } { patch_error $number "$second has a driver already: disconnect it first" }
        dict set drivers $second 1
      }
      dict set pin_nets $iterm $second
      lappend touched_nets $second
      lappend touched_pins $first
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set loads 0
  dict for {iterm net} $pin_nets {
    if { $net eq $name && ![$iterm isOutputSignal] } { incr loads }
  }
  if { [set net [$block findNet $name]] ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![dict exists $pin_nets $iterm] && ![$iterm isOutputSignal] } { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] ne "INPUT" } { incr loads }
    }
  }
  if { $loads && [driver_count $name] != 1 } { utl::error FLW 1983 "after the patch, net $name has [driver_count $name] drivers and $loads loads" }
}
utl::info FLW 1984 "$::env(PATCH): [llength $commands] changes on [llength $touched_nets] nets checked against the base"
step_done "patch check" $started

# worst setup and hold through a net over both corners, and its worst setup endpoint
proc net_timing { name } {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  if { ![llength $net] } { return {- - -} }
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if { ![llength $paths] } {
      lappend result -
      if { $delay eq "max" } { set endpoint - }
      continue
    }
    lappend result [format %.1f [get_property [lindex $paths 0] slack]]
    if { $delay eq "max" } { set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]] }
  }
  lappend result $endpoint
}
proc design_timing {} {
  list [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set before [dict create]
foreach name $touched_nets { dict set before $name [net_timing $name] }
set design_before [design_timing]


# The database refuses to rewire dont_touch spares and tie nets, so dont_touch is lifted for each edit
# and set again after it.
set started [clock milliseconds]
global_route -start_incremental
proc with_touch_lifted { objects script } {
  set held [lmap object $objects { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
  foreach object $held { $object setDoNotTouch 0 }
  uplevel 1 $script
  foreach object $held { $object setDoNotTouch 1 }
}
foreach command $commands {
  lassign $command number verb first second
  switch $verb {
    cell {}
    net {
      odb::dbNet_create $block $first
    }
    disconnect {
      set iterm [patch_pin $number $first]
      with_touch_lifted [list [$iterm getInst] [$iterm getNet]] { $iterm disconnect }
    }
    connect {
      set iterm [patch_pin $number $first]
      set net [$block findNet $second]
      with_touch_lifted [list [$iterm getInst] $net] { $iterm connect $net }
    }
  }
}
step_done "patch" $started

# New cells start at the mean of the cells they connect, those that reach only new cells following them, and
# are legalized with every base cell held; fill is taken out for it and put back after.
if { [llength $new_cells] } {
  set started [clock milliseconds]
  proc cell_center { inst } {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set neighbours [dict create]
  set anchored [dict create]
  foreach name $new_cells {
    set inst [$block findInst $name]
    set points {}
    set peers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } continue
        if { [lsearch -exact $new_cells [$peer getName]] >= 0 } { lappend peers [$peer getName] } else { lappend points [cell_center $peer] }
      }
    }
    dict set neighbours $name $peers
    dict set anchored $name $points
  }
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set position [dict create]
  foreach name $new_cells { dict set position $name $middle }
  for { set round 0 } { $round < 40 } { incr round } {
    foreach name $new_cells {
      set points [dict get $anchored $name]
      foreach peer [dict get $neighbours $name] { lappend points [dict get $position $peer] }
      if { ![llength $points] } continue
      set x 0
      set y 0
      foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
      dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [dict get $position $name] x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
  }]]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set shift 0.0
  foreach name $new_cells {
    lassign [dict get $position $name] x y
    lassign [cell_center [$block findInst $name]] legal_x legal_y
    set shift [expr {max($shift, hypot($legal_x - $x, $legal_y - $y) / [$block getDbUnitsPerMicron])}]
  }
  utl::info FLW 1989 "[llength $new_cells] new cells placed among the held base cells, at most [format %.1f $shift] um from their mean places"
  step_done "new cells" $started
}

# rip-up of the touched nets
set started [clock milliseconds]
set ripped 0
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
utl::info FLW 1985 "wires of $ripped of the [llength $touched_nets] touched nets removed"
step_done "rip-up" $started

set started [clock milliseconds]
global_route -end_incremental
step_done "global route" $started

set started [clock milliseconds]
# In a metal-only round the wires of every other net are held as FIXED while the router works, so that it
# routes the patch's nets around them and moves none of them to make way (on the derivative's base it moved
# short pieces of five neighbours when they were only loaded as routed); their wire type is put back after.
# HOLD_OTHER_NETS=0 leaves them movable, for the bad case of make eco-round-test.
set other_held {}
if { !$adds_cells && (![info exists ::env(HOLD_OTHER_NETS)] || $::env(HOLD_OTHER_NETS)) } {
  set touched_set [dict create]
  foreach name $touched_nets { dict set touched_set $name 1 }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_set [$net getName]] } continue
    lappend other_held [list $net [$net getWireType]]
    $net setWireType FIXED
  }
  utl::info FLW 1990 "wires of [llength $other_held] other nets held as fixed for the router"
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_round_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set ::route_report $::env(REPORTS_DIR)/eco_round_drc_final.rpt
source [file dirname [info script]]/route_finish.tcl
foreach held $other_held { [lindex $held 0] setWireType [lindex $held 1] }
step_done "detailed route" $started

# cells, fill and taps as in the base
set places_after [cell_places]
set moved {}
set fill_changes 0
proc is_fill { place } {
  expr {[[[ord::get_db] findMaster [lindex $place 0]] getType] eq "CORE_SPACER"}
}
dict for {name place} $places_before {
  if { ![dict exists $places_after $name] } {
    if { [llength $new_cells] && [is_fill $place] } { incr fill_changes; continue }
    lappend moved "$name removed"
  } elseif { [dict get $places_after $name] ne $place } {
    if { [llength $new_cells] && [is_fill $place] && [is_fill [dict get $places_after $name]] } { incr fill_changes; continue }
    lappend moved "$name ($place) now ([dict get $places_after $name])"
  }
}
dict for {name place} $places_after {
  if { [dict exists $places_before $name] || [lsearch -exact $new_cells $name] >= 0 } continue
  if { [llength $new_cells] && [is_fill $place] } { incr fill_changes; continue }
  lappend moved "$name added"
}
if { [llength $moved] } {
  utl::error FLW 1986 "[llength $moved] cells differ from the base: [join [lrange $moved 0 9] {; }]"
}
utl::info FLW 1987 "[dict size $places_before] cells of the base compared: master, place, orientation and status unchanged but for $fill_changes fill cells; [llength $new_cells] cells added"

set wires_after [wire_marks]
set rerouted {}
dict for {name mark} $wires_after {
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] ne $mark } { lappend rerouted $name }
}
dict for {name mark} $wires_before {
  if { ![dict exists $wires_after $name] } { lappend rerouted $name }
}
set others [lmap name $rerouted { expr {$name in $touched_nets ? [continue] : $name} }]
if { !$adds_cells && [llength $others] } {
  utl::error FLW 1991 "a metal-only round reroutes the patch's nets and no other, but the router changed the wires of [llength $others] more: [join [lrange [lsort $others] 0 9] {, }]"
}
write_db $::env(OUT)

# timing on a fresh extraction, taken after the database is written because extraction drops the
# router's patches
set started [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
step_done "extraction" $started
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
set after [dict create]
foreach name $touched_nets { dict set after $name [net_timing $name] }
set design_after [design_timing]

# report
set spares [dict create]
foreach reference $touched_pins {
  if { [regexp {^(spare_c\d+)_([a-z0-9]+)_\d+/} $reference all cluster kind] } {
    dict set spares [lindex [split $reference /] 0] [list $cluster $kind]
  }
}
set handle [open $::env(REPORT) w]
puts $handle "ECO round [file rootname [file tail $::env(PATCH)]]: $::env(PATCH) on $::env(DB)"
puts $handle "[llength $commands] changes, [llength [lsearch -all -index 1 $commands connect]] connects, [llength [lsearch -all -index 1 $commands disconnect]] disconnects, [llength [lsearch -all -index 1 $commands net]] new nets"
puts $handle ""
puts $handle "spares taken: [dict size $spares]"
puts $handle [format "%-12s %-8s %s" cluster kind spare]
foreach spare [lsort [dict keys $spares]] {
  lassign [dict get $spares $spare] cluster kind
  puts $handle [format "%-12s %-8s %s" $cluster $kind $spare]
}
set kinds [dict create]
set by_cluster [dict create]
dict for {spare place} $spares {
  dict incr kinds [lindex $place 1]
  dict incr by_cluster [lindex $place 0]
}
puts $handle "by kind: [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] {, }]"
puts $handle "by cluster: [join [lmap cluster [lsort [dict keys $by_cluster]] { format "%s %d" $cluster [dict get $by_cluster $cluster] }] {, }]"
puts $handle ""
puts $handle "nets rerouted: [llength $touched_nets] touched by the patch, whose wires were removed, and [llength $others] more whose wires the router changed"
foreach name $touched_nets { puts $handle "  touched  $name" }
foreach name [lsort $others] { puts $handle "  router   $name" }
puts $handle ""
puts $handle "timing through the touched nets, worst of the slow and fast corners (ps): before on the base's extraction,"
puts $handle "after on a fresh extraction of the routed result (the kit's rules, as the final report extracts); every touched"
puts $handle "pin is on one of these nets before or after the patch; '-' is untimed"
puts $handle [format "%-44s %9s %9s %9s %9s  %s" net "setup" "hold" "setup" "hold" "worst setup endpoint after"]
puts $handle [format "%-44s %9s %9s %9s %9s" "" before before after after]
foreach name $touched_nets {
  lassign [dict get $before $name] setup_before hold_before
  lassign [dict get $after $name] setup_after hold_after endpoint
  puts $handle [format "%-44s %9s %9s %9s %9s  %s" $name $setup_before $hold_before $setup_after $hold_after $endpoint]
}
puts $handle [format "%-44s %9s %9s %9s %9s" "whole design" {*}$design_before {*}$design_after]
puts $handle ""
puts $handle "cells: [dict size $places_before] of the base compared (master, place, orientation, status), none changed; [llength $new_cells] added, $fill_changes fill cells taken out or put back"
puts $handle ""
puts $handle "steps (wall seconds)"
foreach step $steps { puts $handle [format "  %-16s %7.1f" {*}$step] }
close $handle
utl::info FLW 1988 "ECO round done: [llength $touched_nets] nets touched, [llength $others] more changed by the router, [dict size $spares] spares taken; report $::env(REPORT)"
