# technology
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = $(TECH_VT)
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TECH_MACRO_LIBS)
export MIN_ROUTING_LAYER = $(TECH_MIN_ROUTING_LAYER)
export MAX_ROUTING_LAYER = $(TECH_MAX_ROUTING_LAYER)

# taps
export TAPCELL_TCL = flow/tapcell.tcl
export TAP_DISTANCE = 25

# power grid vias
export PDN_CUT_PITCH_V6 = 0.078
export PDN_CUT_PITCH_V8 = 0.114
export PDN_STACK_VIA_ROWS = 7
