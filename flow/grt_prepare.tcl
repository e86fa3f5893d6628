# global-route capacity with less held back than the platform's 0.25, at which the gcells around the
# multiply-add units overflowed by 840 tracks
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
