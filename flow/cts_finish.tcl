source $::env(STAGE_SLACK_TCL)
set block [ord::get_db_block]
estimate_parasitics -placement

# each SRAM clock pin, or the clock gate ahead of it, is joined to the register tree through a copy of
# the leaf buffer whose flops arrive closest to the mean of the flops that drive and take the SRAM's pins
proc mean_arrival { pins } {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { abs($early) < 1e6 && abs($late) < 1e6 } { lappend times [expr {($early + $late) / 2}] }
  }
  # a leaf of unclocked pins never comes closest
  if { ![llength $times] } { return 1e9 }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a register behind a clock gate counts on the net that clocks its gate, so that no SRAM is clocked
# through another unit's gate
proc ungated_net { net } {
  set leaf $net
  set current $net
  while { 1 } {
    if { $current eq "NULL" } { utl::error FLW 958 "the clock path above [$net getName] is open" }
    set driver [$current getFirstOutput]
    if { $driver eq "NULL" } { return $leaf }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set leaf [[$cell findITerm CLK] getNet]
      set current $leaf
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set current [[$cell findITerm A] getNet]
    } else {
      return $leaf
    }
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name sink_name pin_name
  set inst [$block findInst $inst_name]
  set sink [$block findInst $sink_name]
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set registers {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if { [$pin is_top_level_port] } continue
    set cell [$pin instance]
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set registers [get_full_name $clock_pin] $clock_pin }
  }
  if { ![dict size $registers] } {
    utl::error FLW 954 "no register drives or takes the pins of $inst_name"
  }
  set target [mean_arrival [dict values $registers]]

  set leaves {}
  foreach clock_pin [dict values $registers] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if { $net eq "NULL" } continue
    dict lappend leaves [[ungated_net $net] getName] $clock_pin
  }

  # leaves within reach of the SRAM's clock pin, else the nearest
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[$sink findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  dict for {leaf pins} $leaves {
    set driver [[$block findNet $leaf] getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set gap [expr {abs([mean_arrival $pins] - $target)}]
    lappend ranked [list $leaf [expr {$distance > $::env(CTS_SRAM_REACH)}] $gap $distance]
  }
  if { ![llength $ranked] } {
    utl::error FLW 956 "no buffered leaf of the tree clocks the registers of $inst_name"
  }
  set near [lsearch -all -inline -index 1 $ranked 0]
  if { [llength $near] } {
    set chosen [lindex [lsort -real -index 2 $near] 0]
  } else {
    set chosen [lindex [lsort -real -index 3 $ranked] 0]
  }
  lassign $chosen best - best_gap best_distance

  set leaf_net [$block findNet $best]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]

  # The SRAM is clocked one buffer stage ahead of the registers around it: the copy is made of the buffer
  # that drives the chosen leaf buffer, so the SRAM's 50 ps of input hold needs fewer hold buffers and its
  # read path gains the same time, which its input paths can spare.
  for { set level 0 } { $level < $::env(CTS_SRAM_ADVANCE_LEVELS) } { incr level } {
    set upper [[[$leaf_driver findITerm A] getNet] getFirstOutput]
    if { $upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]] } break
    set leaf_driver [$upper getInst]
  }
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] ${inst_name}_clock_buffer]
  set copy_net [odb::dbNet_create $block ${inst_name}_clock]
  foreach iterm [$leaf_driver getITerms] {
    if { [$iterm isInputSignal] } { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    if { [$iterm isOutputSignal] } { [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net }
  }
  $copy setLocation {*}[$leaf_driver getLocation]
  $copy setPlacementStatus PLACED
  $copy_net setSigType CLOCK
  [$sink findITerm $pin_name] connect $copy_net
  set feed [[$copy findITerm A] getNet]
  if { [ungated_net $feed] ne $feed } {
    utl::error FLW 957 "$inst_name would be clocked through the clock gate above [$feed getName]"
  }
  utl::info FLW 955 "$inst_name ($sink_name $pin_name) joins the tree beside [$leaf_driver getName], $level levels above the leaf ([dict size $registers] registers, [format %.1f $best_gap] ps from their mean, [format %.1f $best_distance] um away)"
}
detailed_placement
estimate_parasitics -placement

# scan chains along the tree, ahead of hold repair
source flow/scan_order.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# repair against the clock-tree margin at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_slack 4_cts $::env(CTS_SETUP_MARGIN)
report_clock_arrivals 4_cts
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_4_cts.txt
