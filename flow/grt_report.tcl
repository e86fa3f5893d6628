source $::env(STAGE_SLACK_TCL)

# detailed routing starts only from global routes without overflow. The router writes a congestion report
# only for a route that ends with overflow, and the earlier reports were removed before this stage.
set overflow 0
set latest ""
foreach step {"" _post_repair_design _post_repair_timing _post_recover_power} {
  set report $::env(REPORTS_DIR)/congestion$step.rpt
  if { [file exists $report] } { set latest $report }
}
if { $latest ne "" } {
  set handle [open $latest]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if { $overflow } {
  utl::error FLW 964 "global routes overflow on $overflow gcell edges ([file tail $latest]); detailed routing is not started"
}
utl::info FLW 965 "global routes without overflow"

report_stage_slack 5_1_grt $::env(SETUP_SLACK_MARGIN)
report_clock_arrivals 5_1_grt

# the estimate from the global routes, for the correlation with extraction
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
