source $::env(STAGE_SLACK_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

# the scan_en tree stays as stitched
set_dont_touch [get_cells scan_enable_*_buffer]

# the placement was repaired against its margin at the end of the placement stage (flow/place_repair.tcl)
estimate_parasitics -placement

# the SRAM clock gates leave the clock net until the register tree stands, because the tree builder
# would give them a tree of their own and clock them early; a macro without a gate leaves it itself
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![get_property $pin is_clock] } continue
    set iterm [$inst findITerm [get_property $pin name]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      # the gate drives the macro pin alone, so it is sized up and stands beside the pin
      set gate [$driver getInst]
      set pin_box [$iterm getBBox]
      $gate swapMaster [$db findMaster $::env(CTS_SRAM_GATE)]
      $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      $gate setPlacementStatus PLACED
      [$driver getNet] setSigType CLOCK
      set iterm [$gate findITerm CLK]
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins or their gates taken off the clock net"

# the packer and the register banks it drives hang on one branch, so that the paths between them share
# their clock path down to its buffer
set clock_net [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } continue
  set name [[$iterm getInst] getName]
  foreach pattern $::env(CTS_BRANCH_SINKS) {
    if { [string match $pattern $name] } {
      lappend sinks $iterm
      break
    }
  }
}
if { ![llength $sinks] } {
  utl::error FLW 952 "no clock sink matches $::env(CTS_BRANCH_SINKS)"
}
set x 0.0
set y 0.0
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  set x [expr {$x + $sink_x}]
  set y [expr {$y + $sink_y}]
}
set branch_net [odb::dbNet_create $block clk_packer_branch]
set branch [odb::dbInst_create $block [$db findMaster $::env(CTS_BRANCH_BUFFER)] clk_packer_branch_buffer]
[$branch findITerm A] connect $clock_net
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
$branch setPlacementStatus PLACED
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $branch_net
}
detailed_placement
utl::info FLW 953 "[llength $sinks] packer and register-bank clock sinks on one branch"

# clock wires are estimated on the layer they are routed on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
