# The global-route estimate of every net, taken apart: one estimate for each routing layer with one ohm per um
# on it alone, one for each via layer with one ohm per cut on it alone, one for each layer with one fF per um of
# capacitance alone, and one with every value near zero, whose small floor is taken off the others. The
# estimate is linear in these values, so the files give each net's global-route wire length on each layer and
# its cut count on each via layer, as the estimate prices them (scripts/rc_split.py).
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set scale 0.1
set none 1e-9
set layers $::env(COMPONENT_LAYERS)
set vias $::env(COMPONENT_VIAS)
file mkdir $::env(OUT)

proc reset_values {} {
  foreach layer $::layers { set_layer_rc -layer $layer -resistance $::none -capacitance $::none }
  foreach via $::vias { set_layer_rc -via $via -resistance $::none }
}

reset_values
estimate_parasitics -global_routing -spef_file $::env(OUT)/floor.spef
foreach layer $layers {
  reset_values
  set_layer_rc -layer $layer -resistance $scale -capacitance $none
  estimate_parasitics -global_routing -spef_file $::env(OUT)/R_$layer.spef
  reset_values
  set_layer_rc -layer $layer -resistance $none -capacitance $scale
  estimate_parasitics -global_routing -spef_file $::env(OUT)/C_$layer.spef
}
foreach via $vias {
  reset_values
  set_layer_rc -via $via -resistance $scale
  estimate_parasitics -global_routing -spef_file $::env(OUT)/R_$via.spef
}
set handle [open $::env(OUT)/scale.txt w]
puts $handle $scale
close $handle
