foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# the timing model's constraints measure the port delays from this tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
if { [info exists ::env(SDC_OUT)] } {
  write_sdc -no_timestamp $::env(SDC_OUT)
}

set out [open $::env(OUT) w]
set macros $::env(MACROS)

proc on_macro { pin } {
  if { [$pin is_top_level_port] } { return 0 }
  expr {[get_property [$pin instance] ref_name] in $::macros}
}

proc any_on_macro { pins } {
  foreach pin $pins {
    if { [on_macro $pin] } { return 1 }
  }
  return 0
}

proc slack_of { ends } {
  if { ![llength $ends] } { return none }
  format %.3f [get_property [lindex $ends 0] slack]
}

# drivers without parasitics, and those of them that drive a load
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set total 0
set loaded 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } continue
  incr total
  set driver [get_pins -quiet $name]
  if { $driver eq "" } { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if { $net eq "" } continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] } { incr loaded }
}
puts $out "annotation $total $loaded"

# worst setup and hold path
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { ![llength $ends] } {
    puts $out "wns $check none - - 0"
    continue
  }
  set start [get_property [lindex $ends 0] startpoint]
  set end [get_property [lindex $ends 0] endpoint]
  puts $out "wns $check [slack_of $ends] [get_full_name $start] [get_full_name $end] [any_on_macro [list $start $end]]"
}

# mean early and late arrival at the registers of each clock, SRAMs left out
foreach clock [all_clocks] {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [on_macro $pin] } continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if { $count } {
    puts $out [format "clock %s %d %.3f %.3f" [get_name $clock] $count [expr {$early / $count}] [expr {$late / $count}]]
  }
}

# worst slack at each port, and whether its paths start or end at an SRAM
foreach port [all_inputs -no_clocks] {
  set setup [slack_of [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set hold [slack_of [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set sram [any_on_macro [get_fanout -from $port -endpoints_only -flat]]
  puts $out "port [get_full_name $port] in $setup $hold $sram"
}
foreach port [all_outputs] {
  set setup [slack_of [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set hold [slack_of [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set sram [any_on_macro [get_fanin -to $port -startpoints_only -flat]]
  puts $out "port [get_full_name $port] out $setup $hold $sram"
}
close $out
