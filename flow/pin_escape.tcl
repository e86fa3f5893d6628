# escape wires from the turned macros' M4 pins: a wrong-way M4 stub across the macro edge, the length of
# the layer's minimum area, and a via to M5 outside the macro
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set via [$tech findVia VIA45]
set reach [expr {round($::env(PIN_ESCAPE_LENGTH) * $dbu)}]
set escapes 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MYR90 R270 MXR90} } continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if { [$pin yMin] == [$box yMin] } {
      set y_pin [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set y_out [expr {[$box yMin] - $reach}]
    } else {
      set y_pin [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set y_out [expr {[$box yMax] + $reach}]
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m4 ROUTED
    $encoder addPoint $x $y_pin
    $encoder addPoint $x $y_out
    $encoder addTechVia $via
    $encoder end
    incr escapes
  }
}
utl::info FLW 945 "$escapes escape wires from turned macro pins"
