# global-route capacity with less held back than the platform's 0.25, at which the gcells around the
# multiply-add units overflowed by 840 tracks
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# congestion reports of an earlier run would be read as this one's
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
