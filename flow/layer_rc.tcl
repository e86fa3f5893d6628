source $::env(PLATFORM_DIR)/setRC.tcl
source flow/generated/layer_rc.tcl
