set run $::env(RUN)
set reports $run/reports
read_db $run/3_place.odb
set block [ord::get_db_block]

# only the nets of the macros' signal pins are routed, in a copy of the placed design
set macro_nets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { dict set macro_nets [$net getName] $net }
  }
}

# the spare cells and their tie nets are held against edits, which this copy need not keep
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# a clock net keeps only its port and the macro pins
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } continue
  if { ![dict exists $macro_nets [$net getName]] } {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  if { [llength [$net getITerms]] > $::env(PIN_TRIAL_MAX_PINS) } {
    foreach iterm [$net getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] && ![$iterm isOutputSignal] } { $iterm disconnect }
    }
  }
}
utl::info FLW 941 "[dict size $macro_nets] macro nets kept, $removed others taken away"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/pin_access_congestion.rpt
detailed_route -output_drc $reports/pin_access_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}$::env(PIN_TRIAL_ROUTER_ARGS)

# result
set markers 0
if { [file exists $reports/pin_access_drc.rpt] } {
  set handle [open $reports/pin_access_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set unrouted {}
foreach net [dict values $macro_nets] {
  if { [$net getWire] eq "NULL" } { lappend unrouted [$net getName] }
}
set handle [open $reports/pin_access.txt w]
puts $handle "macro_nets [dict size $macro_nets]"
puts $handle "router_violations $markers"
if { $markers } {
  set handle_rpt [open $reports/pin_access_drc.rpt]
  set types [dict create]
  foreach {all type} [regexp -all -inline -line {^\s*violation type: (.*)$} [read $handle_rpt]] { dict incr types $type }
  close $handle_rpt
  dict for {type count} $types { puts $handle "  $type $count" }
}
puts $handle "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
close $handle
utl::info FLW 942 "pin access trial: [dict size $macro_nets] macro nets, $markers violations, [llength $unrouted] unrouted"
if { $markers || [llength $unrouted] } { exit 1 }
