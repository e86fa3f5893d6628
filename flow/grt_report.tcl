source $::env(STAGE_SLACK_TCL)

report_stage_slack 5_1_grt $::env(SETUP_SLACK_MARGIN)
report_clock_arrivals 5_1_grt

# the estimate from the global routes, for the correlation with extraction
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
