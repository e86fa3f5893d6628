# a saved stage database timed again with one grade's functional constraints: its setup and hold, every
# setup endpoint under the stage's margin, and the clock arrivals, into REPORTS_DIR
source flow/timing_setup.tcl
source flow/stage_slack.tcl
stage_timing_setup
report_stage_slack $::env(STAGE) $::env(MARGIN)
report_clock_arrivals $::env(STAGE)
