# Each chain is stitched again along the clock tree once it stands, leaf after leaf, because a link
# between flops of two leaves loses up to 25 ps of SI hold to the clock pessimism above their common
# point. The scan ports keep their buffers where they stand, since moved to the new chain ends they
# overflowed a gcell edge at the local-store banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc so_is_scan_flop { inst } { string match SDFH* [[$inst getMaster] getName] }
proc so_is_inverter { inst } { string match INV* [[$inst getMaster] getName] }

# the one connected signal input of a cell, or NULL
proc so_single_input { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend found $iterm }
  }
  if { [llength $found] != 1 } { return NULL }
  return [lindex $found 0]
}

# input pins and ports that a net drives
proc so_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

# back from a net through single-input cells (buffers and inverters) to a scan flop or an input port:
# {kind name inverters cells}, where kind is flop, port or none and cells are the ones passed
proc so_source { net } {
  set inverters 0
  set cells {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName] $inverters $cells] }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    set inst [$driver getInst]
    if { [so_is_scan_flop $inst] } {
      if { [[$driver getMTerm] getName] ne "QN" } break
      return [list flop [$inst getName] $inverters $cells]
    }
    set input [so_single_input $inst]
    if { $input eq "NULL" || [[$inst getMaster] isSequential] } break
    if { [so_is_inverter $inst] } { incr inverters }
    lappend cells $inst
    set net [$input getNet]
  }
  return [list none "" $inverters $cells]
}

# chains as wired
set chain_count $::env(SCAN_CHAINS)
set next [dict create]
set first [dict create]
set link_cells {}
foreach inst [$block getInsts] {
  if { ![so_is_scan_flop $inst] } continue
  set si [$inst findITerm SI]
  if { [$si getNet] eq "NULL" } {
    utl::error FLW 971 "scan flop [$inst getName] has no SI net"
  }
  lassign [so_source [$si getNet]] kind name inverters cells
  if { $inverters % 2 } {
    utl::error FLW 972 "the link into [$inst getName] inverts ($inverters inverters)"
  }
  lappend link_cells {*}$cells
  switch $kind {
    flop { dict set next $name [$inst getName] }
    port {
      if { ![regexp {^scan_in\[(\d+)\]$} $name all index] } {
        utl::error FLW 973 "SI of [$inst getName] comes from port $name"
      }
      dict set first $index [$inst getName]
    }
    default { utl::error FLW 974 "SI of [$inst getName] comes from neither a scan flop nor a scan input" }
  }
}

# the chain report of placement gives each synchronizer stage
set ::so_stage_of [dict create]
set ::so_clock_of [dict create]
set handle [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $handle] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } continue
  lassign [split $line "\t"] - - name clock stage
  dict set ::so_stage_of $name $stage
  dict set ::so_clock_of $name $clock
}
close $handle

set old_chains {}
set heads {}
set tails {}
set scan_out_cells {}
for { set index 0 } { $index < $chain_count } { incr index } {
  if { ![dict exists $first $index] } {
    utl::error FLW 975 "scan_in\[$index\] reaches no scan flop"
  }
  set chain [list [dict get $first $index]]
  while { [dict exists $next [lindex $chain end]] } {
    lappend chain [dict get $next [lindex $chain end]]
    if { [llength $chain] > 100000 } { utl::error FLW 976 "chain $index loops" }
  }
  lappend old_chains $chain

  # the net that takes scan_in to the first SI, and the pin that takes the last QN towards scan_out. That
  # pin is the input of the cell nearest the flop whose output, and every net from there to the port, has
  # no other load, because repair may have hung functional loads of the last flop on a buffer of the
  # scan-out path, and those must stay with the flop when the path is moved to the new last flop.
  lappend heads [[[$block findInst [lindex $chain 0]] findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net $port_net
  set tail NULL
  set path_cells {}
  set exclusive [expr {[so_sinks $net] == 1}]
  set reached 0
  set inverters 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    set inst [$driver getInst]
    set input [so_single_input $inst]
    if { $input eq "NULL" || [so_is_scan_flop $inst] } break
    if { [so_is_inverter $inst] } { incr inverters }
    if { $exclusive } {
      set tail $input
      lappend path_cells [$inst getName]
    }
    set net [$input getNet]
    set exclusive [expr {$exclusive && [so_sinks $net] == 1}]
    set upper [$net getFirstOutput]
    if { $upper ne "NULL" && [so_is_scan_flop [$upper getInst]] } {
      if { [[$upper getInst] getName] ne [lindex $chain end] } {
        utl::error FLW 977 "scan_out\[$index\] comes from [[$upper getInst] getName], not from the chain's last flop [lindex $chain end]"
      }
      set reached 1
      break
    }
  }
  if { !$reached || $inverters % 2 } {
    utl::error FLW 978 "scan_out\[$index\] is not reached from its chain's last flop through buffers"
  }
  if { $tail eq "NULL" } {
    utl::error FLW 993 "scan_out\[$index\] shares its net with other loads of [lindex $chain end], so no pin of its path can move"
  }
  lappend tails $tail
  lappend scan_out_cells {*}$path_cells
}
set listed [tcl::mathop::+ {*}[lmap chain $old_chains { llength $chain }]]
if { $listed != [dict size $::so_stage_of] } {
  utl::error FLW 979 "$listed flops on the wired chains, [dict size $::so_stage_of] in $::env(SCAN_CHAIN_FILE)"
}

# placement's order, as wired, for the record
proc so_write_chains { path chains } {
  set handle [open $path w]
  puts $handle "# chain\tposition\tinstance\tclock\tsynchronizer stage; each SDFH shifts SI into QN, so the value inverts at every position"
  set index 0
  foreach chain $chains {
    set position 0
    foreach name $chain {
      puts $handle "$index\t$position\t$name\t[dict get $::so_clock_of $name]\t[dict get $::so_stage_of $name]"
      incr position
    }
    incr index
  }
  close $handle
}
so_write_chains [file join [file dirname $::env(SCAN_CHAIN_FILE)] scan_chains_3_place.tsv] $old_chains

# units: a synchronizer's stages in order, every other flop alone
set ::so_units {}
foreach chain $old_chains {
  for { set position 0 } { $position < [llength $chain] } { incr position } {
    set name [lindex $chain $position]
    set stage [dict get $::so_stage_of $name]
    if { $stage eq "-" } {
      lappend ::so_units [list $name]
      continue
    }
    lassign [split $stage /] number count
    if { $number != 1 } {
      utl::error FLW 980 "synchronizer stage $stage of $name does not follow its first stage"
    }
    set unit [lrange $chain $position [expr {$position + $count - 1}]]
    set expected 1
    foreach member $unit {
      if { [dict get $::so_stage_of $member] ne "$expected/$count" } {
        utl::error FLW 981 "synchronizer of $name is not wired in order"
      }
      incr expected
    }
    lappend ::so_units $unit
    incr position [expr {$count - 1}]
  }
}

# the clock tree: each unit hangs on the net that clocks its first flop
proc so_location { name } {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list $x $y]
}
set ::so_units_on [dict create]
set unit_index 0
foreach unit $::so_units {
  set net [[[$block findInst [lindex $unit 0]] findITerm CLK] getNet]
  dict lappend ::so_units_on [$net getName] $unit_index
  incr unit_index
}

# cells of the tree below a net: buffers and inverters by their one input, clock gates by CLK
proc so_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [so_is_scan_flop $inst] || [[$inst getMaster] isBlock] } continue
    set pin [[$iterm getMTerm] getName]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { $pin ne "CLK" } continue
    } elseif { [so_single_input $inst] eq "NULL" } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend children [$output getNet] }
    }
  }
  return $children
}

# flops below a net and their centre, memoized
set ::so_weight [dict create]
proc so_measure { net depth } {
  set name [$net getName]
  if { [dict exists $::so_weight $name] } { return [dict get $::so_weight $name] }
  set count 0
  set sx 0.0
  set sy 0.0
  if { [dict exists $::so_units_on $name] } {
    foreach index [dict get $::so_units_on $name] {
      lassign [so_location [lindex [lindex $::so_units $index] 0]] x y
      incr count
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if { $depth < 64 } {
    foreach child [so_children $net] {
      lassign [so_measure $child [expr {$depth + 1}]] c cx cy
      if { $c == 0 } continue
      set sx [expr {$sx + $cx * $c}]
      set sy [expr {$sy + $cy * $c}]
      incr count $c
    }
  }
  set result [list $count [expr {$count ? $sx / $count : 0.0}] [expr {$count ? $sy / $count : 0.0}]]
  dict set ::so_weight $name $result
  return $result
}

proc so_distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a walk of the tree below a net from a place: the flops of the net itself and the branches below it
# are taken nearest first, the flops of one net one after another from the nearest
set ::so_order {}
set ::so_cursor {0 0}
proc so_walk { net depth } {
  set name [$net getName]
  set items {}
  if { [dict exists $::so_units_on $name] } { lappend items [list leaf $net] }
  if { $depth < 64 } {
    foreach child [so_children $net] {
      if { [lindex [so_measure $child 0] 0] > 0 } { lappend items [list branch $child] }
    }
  }
  while { [llength $items] } {
    set best 0
    set best_distance ""
    for { set i 0 } { $i < [llength $items] } { incr i } {
      lassign [lindex $items $i] kind item
      if { $kind eq "leaf" } {
        # a net's own flops are reached at the nearest of them
        set distance ""
        foreach index [dict get $::so_units_on $name] {
          set d [so_distance $::so_cursor [so_location [lindex [lindex $::so_units $index] 0]]]
          if { $distance eq "" || $d < $distance } { set distance $d }
        }
      } else {
        lassign [so_measure $item 0] count x y
        set distance [so_distance $::so_cursor [list $x $y]]
      }
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind item
    set items [lreplace $items $best $best]
    if { $kind eq "branch" } {
      so_walk $item [expr {$depth + 1}]
      continue
    }
    set left [dict get $::so_units_on $name]
    set start $::so_cursor
    set tour {}
    while { [llength $left] } {
      set best 0
      set best_distance ""
      for { set i 0 } { $i < [llength $left] } { incr i } {
        set d [so_distance $::so_cursor [so_location [lindex [lindex $::so_units [lindex $left $i]] 0]]]
        if { $best_distance eq "" || $d < $best_distance } {
          set best $i
          set best_distance $d
        }
      }
      set index [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend tour $index
      set ::so_cursor [so_location [lindex [lindex $::so_units $index] end]]
    }
    set tour [so_untangle $start $tour]
    lappend ::so_order {*}$tour
    set ::so_cursor [so_location [lindex [lindex $::so_units [lindex $tour end]] end]]
  }
}

# the nearest-neighbour tour of one leaf shortened by reversing stretches of it (2-opt), from a fixed
# start and with a free end; a leaf with a synchronizer on it keeps its tour, since a run cannot turn
proc so_untangle { start tour } {
  set n [llength $tour]
  if { $n < 3 } { return $tour }
  set points [list $start]
  foreach index $tour {
    set unit [lindex $::so_units $index]
    if { [llength $unit] > 1 } { return $tour }
    lappend points [so_location [lindex $unit 0]]
  }
  # points 0 is the start, 1..n the flops
  set order [lrange $tour 0 end]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set better 0
    for { set i 1 } { $i < $n } { incr i } {
      for { set j [expr {$i + 1}] } { $j <= $n } { incr j } {
        # reversing points i..j changes the edges (i-1, i) and (j, j+1)
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set before [so_distance $a $b]
        set after [so_distance $a $c]
        if { $j < $n } {
          set d [lindex $points [expr {$j + 1}]]
          set before [expr {$before + [so_distance $c $d]}]
          set after [expr {$after + [so_distance $b $d]}]
        }
        if { $after < $before } {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set order [concat [lrange $order 0 [expr {$i - 2}]] [lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]] [lrange $order $j end]]
          set better 1
        }
      }
    }
    if { !$better } break
  }
  return $order
}

# each clock from its port, starting at the west end
set ordered [dict create]
foreach clock [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_PORT_CLOCK)] {
  set ::so_order {}
  set ::so_cursor {0 0}
  so_walk [[$block findBTerm $clock] getNet] 0
  dict set ordered $clock [lmap index $::so_order { lindex $::so_units $index }]
}
set reached [tcl::mathop::+ {*}[lmap {clock list} $ordered { llength [concat {*}$list] }]]
if { $reached != $listed } {
  utl::error FLW 982 "the walk of the clock trees reaches $reached of $listed scan flops"
}
foreach {clock list} $ordered {
  foreach unit $list {
    foreach name $unit {
      if { [dict get $::so_clock_of $name] ne $clock } {
        utl::error FLW 983 "$name is listed on [dict get $::so_clock_of $name] but hangs on the tree of $clock"
      }
    }
  }
}

# seven equal chains on the core clock, the last on the port clock, cut as scan_stitch.tcl cuts them
set core_chains [expr {$chain_count - 1}]
set core_units [dict get $ordered $::env(SCAN_CORE_CLOCK)]
set core_flops [tcl::mathop::+ {*}[lmap unit $core_units { llength $unit }]]
set chains {}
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

# measures of an order: links within one leaf, and wire between linked flops
proc so_measures { chains } {
  set block [ord::get_db_block]
  set same 0
  set links 0
  set length 0.0
  foreach chain $chains {
    foreach previous [lrange $chain 0 end-1] name [lrange $chain 1 end] {
      set a [$block findInst $previous]
      set b [$block findInst $name]
      incr links
      if { [[[$a findITerm CLK] getNet] getName] eq [[[$b findITerm CLK] getNet] getName] } { incr same }
      set length [expr {$length + [so_distance [$a getLocation] [$b getLocation]]}]
    }
  }
  return [list $links $same [expr {$length / [$block getDbUnitsPerMicron]}]]
}
lassign [so_measures $old_chains] links same_before length_before
lassign [so_measures $chains] links same_after length_after

# the source of every functional input before the wiring, back through buffers and inverters, to hold
# the rest of the netlist to it after the wiring; only the cells of the scan-out paths may change it
proc so_source_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  set inverters 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "[lmap bterm [$net getBTerms] { $bterm getName }] $inverters" }
    set inst [$driver getInst]
    set input [so_single_input $inst]
    if { $input eq "NULL" || [[$inst getMaster] isSequential] || [so_is_scan_flop $inst] } {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverters"
    }
    if { [so_is_inverter $inst] } { incr inverters }
    set net [$input getNet]
  }
  return "deep $inverters"
}
set sources_before [dict create]
foreach inst [$block getInsts] {
  if { [$inst getName] in $scan_out_cells } continue
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } continue
    set pin [[$iterm getMTerm] getName]
    if { [so_is_scan_flop $inst] && $pin eq "SI" } continue
    dict set sources_before "[$inst getName] $pin" [so_source_of $iterm]
  }
}

# wiring: every SI anew, the scan-in nets onto the new first flops, the scan-out pins onto the new last
foreach chain $old_chains {
  foreach name $chain { [[$block findInst $name] findITerm SI] disconnect }
}
set index 0
foreach chain $chains head $heads tail $tails {
  set previous $head
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_link_$position"]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }
  $tail disconnect
  $tail connect $previous
  incr index
}

# cells that served only old links, and nets left without a load
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [lsort -unique $link_cells] {
    if { [catch { $inst getName }] } continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } { set output $iterm }
    }
    if { $output eq "NULL" } continue
    set net [$output getNet]
    set loads 0
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    if { $loads } continue
    set link_cells [lsearch -all -inline -not -exact $link_cells $inst]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}

# every functional input keeps its source
set moved {}
dict for {key source} $sources_before {
  lassign $key name pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" } continue
  set now [so_source_of [$inst findITerm $pin]]
  if { $now ne $source } { lappend moved "$name/$pin from $source to $now" }
}
if { [llength $moved] } {
  utl::error FLW 994 "the new chains moved [llength $moved] functional inputs, such as [lindex $moved 0]"
}

so_write_chains $::env(SCAN_CHAIN_FILE) $chains
set index 0
foreach chain $chains {
  utl::info FLW 984 "chain $index: [llength $chain] flops on [dict get $::so_clock_of [lindex $chain 0]], ordered along the clock tree"
  incr index
}
utl::info FLW 985 [format "scan links sharing a clock leaf: %d of %d as stitched at placement, %d of %d along the tree; wire between linked flops %.0f um before, %.0f um after; %d buffers of old links removed" \
  $same_before $links $same_after $links $length_before $length_after $removed]
