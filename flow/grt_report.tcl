source $::env(STAGE_SLACK_TCL)

# detailed routing starts only from global routes without overflow. The router writes the markers of an
# earlier route into the congestion report of a route that stored none, so the last report can name overflow
# that the routes no longer have. The routes as they stand are judged instead: the marker category is
# cleared and an incremental route without edits stores the overflow that they have.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if { $category ne "NULL" } { odb::dbMarkerCategory_destroy $category }
set report $::env(REPORTS_DIR)/congestion_5_1_grt.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if { $overflow } {
  utl::error FLW 964 "global routes overflow on $overflow gcell edges ([file tail $report]); detailed routing is not started"
}
utl::info FLW 965 "global routes without overflow"
estimate_parasitics -global_routing

# the routes themselves, for the stage timing of this database in a later session
source $::env(ROUTER_TCL)
router_save_routes $::env(RESULTS_DIR)/5_1_grt.routes
utl::info FLW 995 "global routes written to 5_1_grt.routes"

report_stage_slack 5_1_grt_session $::env(SETUP_SLACK_MARGIN)
report_clock_arrivals 5_1_grt

# the estimate from the global routes, for the correlation with extraction
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
