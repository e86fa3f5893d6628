# placement repair against the placement margin, with ideal clocks, at the end of the placement stage, so that
# the saved placement database is the repaired one whose timing the stage reports
set_dont_use $::env(DONT_USE_CELLS)
# the wires are priced as in every stage's timing
source flow/layer_rc.tcl

# the scan_en tree stays as stitched
set_dont_touch [get_cells scan_enable_*_buffer]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
utl::info FLW 998 "placement repaired against the $::env(PLACE_SETUP_MARGIN) ps margin"
report_worst_slack -max -digits 1
