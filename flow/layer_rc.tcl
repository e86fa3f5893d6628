source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's M6 values read high against the kit's extraction on nets routed mostly on M6: 5.5% in
# capacitance and 10.3% in resistance on a development layout, and a further 5.5% in both on the first
# layout with the dense grid, so M6 is taken down by the product of those shares
set_layer_rc -layer M6 -resistance [expr {1.18619e-2 / (1.103 * 1.055)}] -capacitance [expr {1.76146e-1 / (1.055 * 1.055)}]
