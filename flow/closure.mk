include $(or $(PRODUCT_CONFIG),$(dir $(DESIGN_CONFIG))config.mk)
include $(dir $(DESIGN_CONFIG))node_closure.mk

# constraints and stage reports
export CONSTRAINTS_SDC = $(SDC_FILE)
export STAGE_SLACK_TCL = flow/stage_slack.tcl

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
export CTS_SRAM_ADVANCE_LEVELS = 2
export CTS_SRAM_GATE = ICGx4_ASAP7_75t_L

# global route
GRT_SETUP_MARGIN ?= 45
export SETUP_SLACK_MARGIN = $(GRT_SETUP_MARGIN)
export PRE_GLOBAL_ROUTE_TCL = flow/grt_prepare.tcl
export GRT_LAYER_ADJUSTMENTS = M2-M7 0.10
export CLOCK_ROUTING_LAYERS = M6-M7
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/grt_report.tcl

# detailed route, mended where the router leaves violations
export POST_DETAIL_ROUTE_TCL = flow/route_finish.tcl

# final report
export POST_FINAL_REPORT_TCL = flow/final_slack.tcl
