source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's M6 values read 5.5% high in capacitance and 10.3% in resistance against the kit's
# extraction on nets routed mostly on M6, so M6 is taken down by those shares
set_layer_rc -layer M6 -resistance [expr {1.18619e-2 / 1.103}] -capacitance [expr {1.76146e-1 / 1.055}]
