include $(dir $(DESIGN_CONFIG))config.mk

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)
export FAST_LIB_FILES = $(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)
export CONSTRAINTS_SDC = $(SDC_FILE)
export STAGE_SLACK_TCL = flow/stage_slack.tcl
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# the 50 ps of hold at the SRAM inputs are in their Liberty, so the hold margin only covers the spread
# between the flow's estimates and extraction
export HOLD_SLACK_MARGIN = 10

# repairs keep slew and load 10% inside their limits, because the flow's extraction reads a few ps of
# slew below sign-off's
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# placement repair, ahead of the tree
export PLACE_SETUP_MARGIN = 90

# clock tree
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_MARGIN = 60
export CTS_BUFFERS = BUFx4_ASAP7_75t_$(TECH_VT_TAG_BASE) BUFx8_ASAP7_75t_$(TECH_VT_TAG_BASE) BUFx12f_ASAP7_75t_$(TECH_VT_TAG_BASE)
export CTS_ARGS = $(CTS_TOOL_ARGS) -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_$(TECH_VT_TAG_BASE)
export CTS_BRANCH_SINKS = u_packer.* gen_bank*
export CTS_BRANCH_BUFFER = BUFx12f_ASAP7_75t_$(TECH_VT_TAG_BASE)
export CLOCK_WIRE_LAYER = M5
export CTS_SRAM_REACH = 30

# global route
export SETUP_SLACK_MARGIN = 45
export PRE_GLOBAL_ROUTE_TCL = flow/grt_prepare.tcl
export GRT_LAYER_ADJUSTMENTS = M2-M7 0.10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/grt_report.tcl

# detailed route, mended and held to violations at the turned macros' pins
export POST_DETAIL_ROUTE_TCL = flow/route_finish.tcl

# final report, with the extraction rules' resistance on the supply layers
export PRE_FINAL_REPORT_TCL = flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/final_slack.tcl
export SUPPLY_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
