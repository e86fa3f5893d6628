# the platform gives the supply layers no resistance, which stops the drop analysis
foreach {layer resistance} $::env(SUPPLY_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
