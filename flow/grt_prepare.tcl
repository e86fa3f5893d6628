# global-route capacity with less held back than the platform's 0.25, at which the gcells around the
# multiply-add units overflowed by 840 tracks
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# congestion reports of an earlier run would be read as this one's
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# Clock nets, leaves too, are held to the upper layers in both routers. The detailed router gives clock nets
# upper layers on its own, so without this the global routes, and the estimate taken from them, put a clock
# leaf's wire on M3 and M5 that ends up on M7, and its resistance read 17% high.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } { lappend clock_nets [$net getName] }
}
source $::env(ROUTER_TCL)
router_net_layers [get_nets $clock_nets] $::env(CLOCK_ROUTING_LAYERS)
utl::info FLW 968 "[llength $clock_nets] clock nets held to $::env(CLOCK_ROUTING_LAYERS)"
