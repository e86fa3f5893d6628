# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)
export FAST_LIB_FILES = $(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# the 50 ps of hold at the SRAM inputs are in their Liberty, so the hold margin only covers the spread
# between the flow's estimates and extraction
export HOLD_SLACK_MARGIN = 10

# repairs keep slew and load 10% inside their limits, because the flow's extraction reads a few ps of
# slew below sign-off's
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# final report, with the extraction rules' resistance on the supply layers
export PRE_FINAL_REPORT_TCL = flow/final_prepare.tcl
export SUPPLY_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
