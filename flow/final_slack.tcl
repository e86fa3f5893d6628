source $::env(STAGE_SLACK_TCL)

# the final report read one extraction for both corners, so each corner reads it again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_slack 6_final 0
report_clock_arrivals 6_final
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_6_final.txt
