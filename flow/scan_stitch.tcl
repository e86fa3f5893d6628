set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop { inst } { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater { inst } { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc input_pins { inst } { lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} } }
proc output_pins { inst } { lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} } }

# flops and ports in the combinational fan-in of a pin, a few cells deep
proc sources_of { iterm depth } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { lappend found [list port [$bterm getName]] }
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" } { return $found }
  set inst [$driver getInst]
  if { [is_scan_flop $inst] } { return [concat $found [list [list flop [$inst getName]]]] }
  if { $depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } { return $found }
  foreach input [input_pins $inst] { lappend found {*}[sources_of $input [expr {$depth - 1}]] }
  return [lsort -unique $found]
}

# flops whose data pin is in the combinational fan-out of a net, a few cells deep
proc flops_fed_by { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] } {
      if { [[$iterm getMTerm] getName] eq "D" } { lappend found [$inst getName] }
      continue
    }
    if { $depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } continue
    foreach output [output_pins $inst] {
      if { [$output getNet] ne "NULL" } { lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]] }
    }
  }
  return [lsort -unique $found]
}

proc prefix_of { name } { string range $name 0 [string last . $name] }

# clock domain of every scan flop
set domain [dict create]
foreach clock [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_PORT_CLOCK)] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } continue
  if { ![dict exists $domain [$inst getName]] } {
    utl::error FLW 931 "scan flop [$inst getName] is clocked by neither $::env(SCAN_CORE_CLOCK) nor $::env(SCAN_PORT_CLOCK)"
  }
  lappend flops $inst
}

# a synchronizer's stages stay together and in order, so that a first stage feeds nothing but its second
# and no chain ends on it. A first stage reads an asynchronous port, or is named as a synchronizer and
# reads a flop of the other clock. Each later stage is the one flop of the same instance that the stage
# before it feeds.
set depth $::env(SCAN_CONE_DEPTH)
set in_run [dict create]
set units {}
foreach inst $flops {
  set name [$inst getName]
  if { [dict exists $in_run $name] } continue
  set first 0
  foreach source [sources_of [$inst findITerm D] $depth] {
    lassign $source kind source_name
    if { $kind eq "port" && $source_name in $::env(SCAN_ASYNC_PORTS) } { set first 1 }
    if { $kind eq "flop" && [string match $::env(SCAN_SYNC_PATTERN) $name]
         && [dict get $domain $source_name] ne [dict get $domain $name] } { set first 1 }
  }
  if { !$first } continue
  set run [list $name]
  while { 1 } {
    set current [lindex $run end]
    set later [lmap candidate [flops_fed_by [[[$block findInst $current] findITerm QN] getNet] $depth] {
      expr {[prefix_of $candidate] eq [prefix_of $name] && $candidate ni $run ? $candidate : [continue]}
    }]
    if { [llength $later] != 1 } break
    lappend run [lindex $later 0]
  }
  if { [llength $run] < 2 } {
    utl::error FLW 932 "synchronizer first stage $name has no later stage of its own"
  }
  set position 1
  foreach stage $run {
    dict set in_run $stage "$position/[llength $run]"
    incr position
  }
  lappend units $run
}
foreach inst $flops {
  if { ![dict exists $in_run [$inst getName]] } { lappend units [list [$inst getName]] }
}

# order by place, slice by slice across the strip
set slice [expr {$::env(SCAN_SLICE_WIDTH) * $dbu}]
set keyed {}
foreach unit $units {
  lassign [[$block findInst [lindex $unit 0]] getLocation] x y
  set column [expr {int($x / $slice)}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $unit]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  set unit [lindex $item 2]
  dict lappend ordered [dict get $domain [lindex $unit 0]] $unit
}

# seven equal chains on the core clock, the last on the port clock
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set core_units [dict get $ordered $::env(SCAN_CORE_CLOCK)]
set core_flops [tcl::mathop::+ {*}[lmap unit $core_units { llength $unit }]]
set chain {}
set index 0
set taken 0
foreach unit $core_units {
  lappend chain {*}$unit
  incr taken [llength $unit]
  if { $taken >= ($index + 1) * double($core_flops) / $core_chains && $index < $core_chains - 1 } {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
lappend chains [concat {*}[dict get $ordered $::env(SCAN_PORT_CLOCK)]]

# wiring
set ::scan_buffer [$db findMaster $::env(SCAN_BUFFER)]
proc add_buffer { name input output location } {
  set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# chain\tposition\tinstance\tclock\tsynchronizer stage; each SDFH shifts SI into QN, so the value inverts at every position"
set index 0
foreach chain $chains {
  set first [$block findInst [lindex $chain 0]]
  set last [$block findInst [lindex $chain end]]

  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [odb::dbNet_create $block "scan_chain_${index}_in"]
  add_buffer "scan_in_buffer_$index" $port_net $net [$first getLocation]
  set previous $net
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set stage [expr {[dict exists $in_run $name] ? [dict get $in_run $name] : "-"}]
    puts $report "$index\t$position\t$name\t[dict get $domain $name]\t$stage"
    incr position
  }

  # the output port is tied low in the netlist
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if { $driver ne "NULL" && [is_repeater [$driver getInst]] } {
    set input [[$driver getInst] findITerm A]
    set tie [driver_of [$input getNet]]
    $input disconnect
    $input connect $previous
  } else {
    set tie $driver
    if { $tie ne "NULL" } { $tie disconnect }
    add_buffer "scan_out_buffer_$index" $previous $port_net [$last getLocation]
  }
  if { $tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]] } {
    set tie_inst [$tie getInst]
    if { [$tie getNet] eq "NULL" || [llength [[$tie getNet] getITerms]] <= 1 } { odb::dbInst_destroy $tie_inst }
  }
  utl::info FLW 933 "chain $index: [llength $chain] flops on [dict get $domain [lindex $chain 0]]"
  incr index
}
close $report

# scan_en tree, grouped by place level by level
set enable_net [[$block findBTerm scan_en] getNet]
set loads [lmap term [$enable_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
if { [llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] } {
  set enable_net [[lindex [output_pins [[lindex $loads 0] getInst]] 0] getNet]
  set loads [lmap term [$enable_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

set enable_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
proc enable_tree { enable_net loads prefix enable_buffer fanout slice } {
  set block [ord::get_db_block]
  set level 0
  while { [llength $loads] > $fanout } {
    set keyed {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set column [expr {int($x / $slice)}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $load $x $y]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set next {}
    for { set start 0 } { $start < [llength $keyed] } { incr start $fanout } {
      set group [lrange $keyed $start [expr {$start + $fanout - 1}]]
      set name "${prefix}_${level}_[llength $next]"
      set net [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $enable_buffer "${name}_buffer"]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 4 }]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach item $group {
        set load [lindex $item 2]
        $load disconnect
        $load connect $net
      }
      [$inst findITerm A] connect $enable_net
      [$inst findITerm Y] connect $net
      lappend next [$inst findITerm A]
    }
    set loads $next
    incr level
  }
  return $level
}

# with SCAN_ENABLE_FLATTEN, the buffers and inverters that global placement put on scan_en go, and their loads
# join the net again (or, under an odd number of inverters, one inverter's net), so that the whole tree below is
# the stitch's own and repair leaves it alone
if { [env_var_equals SCAN_ENABLE_FLATTEN 1] } {
  set leaves {}
  set inverted {}
  set repeaters {}
  set pending [lmap load $loads { list $load 0 }]
  while { [llength $pending] } {
    lassign [lindex $pending 0] load parity
    set pending [lrange $pending 1 end]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      set flip [regexp {^INV} $master]
      set out [[lindex [output_pins $inst] 0] getNet]
      lappend repeaters $inst
      foreach term [$out getITerms] {
        if { [$term isInputSignal] } { lappend pending [list $term [expr {$parity ^ $flip}]] }
      }
      continue
    }
    if { $parity } { lappend inverted $load } else { lappend leaves $load }
  }
  foreach inst $repeaters {
    set out [[lindex [output_pins $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  foreach load $leaves {
    $load disconnect
    $load connect $enable_net
  }
  if { [llength $inverted] } {
    set net [odb::dbNet_create $block scan_enable_inverted]
    set inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_INVERTER)] scan_enable_inverted_buffer]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $inverted { lindex [[$load getInst] getLocation] 0 }]] / double([llength $inverted]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $inverted { lindex [[$load getInst] getLocation] 1 }]] / double([llength $inverted]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $enable_net
    [$inst findITerm Y] connect $net
    foreach load $inverted {
      $load disconnect
      $load connect $net
    }
    utl::info FLW 937 "[llength $inverted] loads under an odd number of inverters: inverted scan_en tree of [enable_tree $net $inverted scan_enable_inverted $enable_buffer $fanout $slice] levels"
    lappend leaves [$inst findITerm A]
  }
  set loads $leaves
  utl::info FLW 936 "[llength $repeaters] repeaters taken off scan_en, [llength $loads] loads on its net"
}

set level [enable_tree $enable_net $loads scan_enable $enable_buffer $fanout $slice]
utl::info FLW 934 "scan_en tree of $level levels"
