# global-route capacity with less held back than the platform's 0.25, at which the gcells around the
# multiply-add units overflowed by 840 tracks
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# congestion reports of an earlier run would be read as this one's
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# With the kit's abstracts the turned instruction banks' M4 pins have no legal access point, because the
# M4 obstruction reaches the pin edge (DRT-0073). The flow goes on so that the rest of the block is
# routed, and the detailed router's violations at those pins stay counted and are judged at sign-off.
rename pin_access pin_access_checked
proc pin_access { args } {
  if { ![catch { pin_access_checked {*}$args } message] } { return }
  set turned {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst getOrient] in {R90 MYR90 R270 MXR90} } { lappend turned [$inst getName] }
  }
  if { ![string match "*DRT-0073*" $message] || ![llength $turned] } { error $message }
  utl::warn FLW 968 "pins without a legal access point, expected only on the turned macros [join $turned]"
}
