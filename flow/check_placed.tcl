set run $::env(RUN)
set reports $run/reports
file mkdir $reports

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $run/3_place.odb

# committed constraints, failing on any name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# timing at the slow corner, with the derates and uncertainty of the constraints
set timing $reports/3_place_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# every endpoint constrained
with_output_to_variable setup_findings { check_setup -verbose }
set handle [open $reports/3_place_check_setup.txt w]
puts $handle $setup_findings
close $handle

# supplies and legality
set supply_faults 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "supply $net: $message"
    incr supply_faults
  }
}
set placement_faults [catch { check_placement -verbose } placement_message]

write_def $run/3_place.def
write_verilog $run/3_place.v

set faults {}
foreach line $unmatched { lappend faults "constraint matches nothing: $line" }
if { [string trim $setup_findings] ne "" } { lappend faults "check_setup: [lindex [split [string trim $setup_findings] \n] 0]" }
if { $supply_faults } { lappend faults "$supply_faults supply nets not connected" }
if { $placement_faults } { lappend faults "placement: $placement_message" }
puts "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
if { [llength $faults] } {
  foreach fault $faults { puts "FAIL $fault" }
  exit 1
}
