source $::env(PLATFORM_DIR)/setRC.tcl

# each product has its own fit (LAYER_RC_FIT), the strip's by default
if { [info exists ::env(LAYER_RC_FIT)] && $::env(LAYER_RC_FIT) ne "" } {
  source $::env(LAYER_RC_FIT)
} else {
  source flow/generated/layer_rc.tcl
}
