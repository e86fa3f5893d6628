# Worst setup and hold through each net of a list, over the slow and fast corners, on one routed database
# and its extraction under one set of constraints: the touched nets of an ECO round, timed on the base and on
# the round under each grade's constraints (make eco-paths). Writes NET, setup, hold and worst setup endpoint
# (ps, '-' where no path runs through the net) as tab-separated lines to OUT.

# the final stage's set-up of the stage reports: both corners, the database's extraction, the grade's
# constraints read once the wires stand
set ::env(STAGE) 6_final
source [file dirname [info script]]/timing_setup.tcl
stage_timing_setup

set handle [open $::env(NETS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle
if { ![llength $names] } { utl::error FLW 1995 "$::env(NETS) names no net" }

set out [open $::env(OUT) w]
puts $out "# net\tsetup\thold\tendpoint"
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  if { ![llength $net] } {
    puts $out "$name\t-\t-\t-"
    continue
  }
  set row [list $name]
  set endpoint -
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if { ![llength $paths] } { lappend row -; continue }
    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    if { $delay eq "max" } { set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]] }
  }
  lappend row $endpoint
  puts $out [join $row "\t"]
}
puts $out "# design\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]\t-"
close $out
utl::info FLW 1996 "[llength $names] nets timed into $::env(OUT)"
