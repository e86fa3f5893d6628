# Gates, registers and moved loads are taken only where synthesis named them, so that the picks can
# survive a rebuild of the base, whose repair buffers and their nets are named anew.

define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(ECO_RADIUS) * $dbu}]
set setup_min $::env(ECO_SETUP_MIN)
set hold_min $::env(ECO_HOLD_MIN)
set core_clock $::env(ECO_CLOCK)

# names of the synthesized netlist, without escapes
set synth_cells [dict create]
set synth_nets [dict create]
set handle [open $::env(SYNTH_NETLIST)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s+(\S+)\s+(\S+)\s+\($} $line all cell name] } {
    dict set synth_cells [string map {\\ ""} $name] 1
  } elseif { [regexp {^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s+)?(\S+)\s*;} $line all name] } {
    dict set synth_nets [string map {\\ ""} $name] 1
  }
}
close $handle

proc from_synthesis { kind name } {
  set name [string map {\\ ""} $name]
  if { $kind eq "net" } {
    regsub {\[\d+\]$} $name "" bus
    return [expr {[dict exists $::synth_nets $name] || [dict exists $::synth_nets $bus]}]
  }
  dict exists $::synth_cells $name
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# worst slack through a pin over both corners, -1e9 where it is not timed
proc slack { inst pin kind } {
  set value [get_property [get_pins "[$inst getName]/$pin"] slack_$kind]
  if { $value eq "INF" || $value eq "-INF" || abs($value) > 1e6 } { return -1e9 }
  return $value
}

# a net that the patch may name: a plain signal net with no port, no dont_touch and, where asked, a name
# from synthesis
proc usable_net { net { named 1 } } {
  if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } { return 0 }
  if { [llength [$net getBTerms]] } { return 0 }
  expr {!$named || [from_synthesis net [$net getName]]}
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# worst setup slack over every branch of a net, at its driver
proc net_setup { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" } { return -1e9 }
  slack [$driver getInst] [[$driver getMTerm] getName] max
}

# the port at the root of a clock pin through buffers and inverters, or "gated" behind any other cell
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return none }
    if { [llength [$net getBTerms]] } { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if { $driver eq "NULL" } { return none }
    if { ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } { return gated }
    set iterm NULL
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] } { set iterm $term }
    }
    if { $iterm eq "NULL" } { return none }
  }
  return none
}

# clusters with their centres; the west and east ends are the clusters in an outer share of the core's width
# at either side (ends_at below)
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_c\d+)_(tie|[a-z0-9]+_\d+)$} [$inst getName] all cluster part] } {
    dict lappend clusters $cluster $inst
  }
}
set core [$block getCoreArea]
set centers [dict create]
dict for {cluster insts} $clusters {
  set xs [lmap inst $insts { lindex [center $inst] 0 }]
  set ys [lmap inst $insts { lindex [center $inst] 1 }]
  dict set centers $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc ends_at { share } {
  set core $::core
  set ends [dict create west {} east {}]
  dict for {cluster middle} $::centers {
    if { [lindex $middle 0] < [$core xMin] + $share * [$core dx] } { dict lappend ends west $cluster }
    if { [lindex $middle 0] > [$core xMax] - $share * [$core dx] } { dict lappend ends east $cluster }
  }
  return $ends
}

# two-input gates near a cluster, nearest first: kind, cell, nets A B Y, setup, hold, distance
proc near_gates { cluster } {
  set middle [dict get $::centers $cluster]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(AND2|OR2|XOR2)x} [[$inst getMaster] getName] all kind] } continue
    set far [distance [center $inst] $middle]
    if { $far > $::radius || ![from_synthesis cell [$inst getName]] || [$inst isDoNotTouch] } continue
    set nets [lmap pin {A B Y} { [$inst findITerm $pin] getNet }]
    if { 0 in [lmap net $nets { usable_net $net }] || [lindex $nets 0] eq [lindex $nets 1] } continue
    if { [llength [[lindex $nets 2] getITerms]] < 2 } continue

    # the spares delay the output, and their inputs load every branch of the input nets
    set setup [expr {min([slack $inst Y max], [slack $inst A max], [slack $inst B max])}]
    if { min([net_setup [lindex $nets 0]], [net_setup [lindex $nets 1]]) < $::setup_min / 2 } continue
    set hold [slack $inst Y min]
    if { $setup < $::setup_min || $hold < $::hold_min } continue
    lappend gates [list [string tolower $kind] $inst [lmap net $nets { $net getName }] $setup $hold $far]
  }
  lsort -integer -index 5 $gates
}

# registers on the undivided core clock near the cluster's spare flop, which can take over some of their
# loads: cell, D net, QN loads to move, setup and hold at the clone, distance
proc near_registers { cluster } {
  set spare [[ord::get_db_block] findInst ${cluster}_dff_0]
  set spare_clock [get_pins ${cluster}_dff_0/CLK]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match SDFH* [[$inst getMaster] getName]] || ![from_synthesis cell $name] } continue
    set far [distance [center $inst] [center $spare]]
    if { $far > $::radius || [string match $::env(ECO_SYNC_PATTERN) [string map {\\ ""} $name]] } continue
    if { [clock_root [$inst findITerm CLK]] ne $::core_clock } continue
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if { ![usable_net $data 0] || ![usable_net $output 0] } continue

    # the clone's clock is early or late against the register's by the tree between them
    set clock [get_pins "$name/CLK"]
    set early [expr {[get_property $spare_clock arrival_min_rise] - [get_property $clock arrival_min_rise]}]
    set late [expr {[get_property $spare_clock arrival_max_rise] - [get_property $clock arrival_max_rise]}]
    set setup [expr {[slack $inst D max] - max(0, -$late)}]
    set hold [expr {[slack $inst D min] - max(0, $early)}]
    if { $setup < $::setup_min || $hold < $::hold_min || [net_setup $data] < $::setup_min / 2 } continue

    # no port and no other clock in its data cone or behind it, so that no crossing or port register is added
    set foreign 0
    foreach start [get_fanin -to [get_pins "$name/D"] -startpoints_only -flat] {
      set clocks [expr {[$start is_top_level_port] ? {} : [lmap clock [get_property $start clocks] { get_name $clock }]}]
      if { $clocks ne [list $::core_clock] } { set foreign 1; break }
    }
    foreach end [get_fanout -from [get_pins "$name/QN"] -endpoints_only -flat] {
      if { [$end is_top_level_port] } { set foreign 1; break }
    }
    if { $foreign } continue

    # QN loads that synthesis made, the scan link aside, nearest the spare first; at least one stays
    set loads {}
    set functional 0
    foreach iterm [$output getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } continue
      incr functional
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { ![from_synthesis cell [$load getName]] } continue
      set load_setup [expr {[slack $load $pin max] - max(0, $late)}]
      set load_hold [expr {[slack $load $pin min] - max(0, -$early)}]
      if { $load_setup < $::setup_min || $load_hold < $::hold_min } continue
      lappend loads [list [distance [center $load] [center $spare]] [$load getName] $pin]
    }
    set count [expr {min(2, $functional / 2, [llength $loads])}]
    if { $count < 1 } continue
    set moved [lrange [lsort -integer -index 0 $loads] 0 [expr {$count - 1}]]
    set plain [expr {![regexp {\$_S?DFFC?E_} $name]}]
    lappend registers [list $inst [$data getName] $moved $setup $hold $far [expr {2 * $plain + [from_synthesis net [$data getName]]}]]
  }

  # registers without an enable first, then those whose D net synthesis named, then the nearest
  lsort -integer -decreasing -index 6 [lsort -integer -index 5 $registers]
}

# nets of four data loads or more near a cluster's spare buffer: net, loads to move, setup, fanout
proc near_nets { cluster } {
  set spare [[ord::get_db_block] findInst ${cluster}_buf_0]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [distance [center $inst] [center $spare]] > $::radius } continue
    if { [string match spare_* [$inst getName]] || ![from_synthesis cell [$inst getName]] } continue
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } continue
      set net [$iterm getNet]
      if { ![usable_net $net] } continue
      set loads {}
      set fit 1
      foreach load [$net getITerms] {
        if { $load eq $iterm } continue
        set pin [[$load getMTerm] getName]
        if { ![$load isInputSignal] || $pin in {CLK SI SE} || [[[$load getInst] getMaster] isBlock]
             || ![from_synthesis cell [[$load getInst] getName]] } { set fit 0; break }
        lappend loads [list [distance [center [$load getInst]] [center $spare]] [[$load getInst] getName] $pin]
      }
      if { !$fit || [llength $loads] < 4 } continue
      set setup [slack $inst [[$iterm getMTerm] getName] max]
      if { $setup < $::setup_min } continue
      set near [lsort -integer -index 0 [lmap load $loads { expr {[lindex $load 0] <= $::radius ? $load : [continue]} }]]
      set near [lrange $near 0 [expr {min(3, [llength $loads] - 2)}]]
      if { [llength $near] < 2 } continue
      lappend nets [list [$net getName] $near $setup [llength $loads]]
    }
  }
  lsort -integer -decreasing -index 3 $nets
}

# patch groups, with no net or cell in two of them
set patch {}
set taken [dict create]
proc free { names } {
  foreach name $names { if { [dict exists $::taken $name] } { return 0 } }
  return 1
}
proc take { names } {
  foreach name $names { dict set ::taken $name 1 }
}
proc emit { comment lines } {
  lappend ::patch "" "# $comment" {*}$lines
}
proc spare_input { spare pin net } {
  list "disconnect $spare/$pin" "connect $spare/$pin $net"
}
proc first_free { gates kinds } {
  foreach gate $gates {
    lassign $gate kind inst nets
    if { $kind in $kinds && [free [list [$inst getName] {*}$nets]] } { return $gate }
  }
  return {}
}

# a gate on spares: AND2 as NAND2 and INV or as AO22 with its second pair left on the tie, OR2 as NOR2
# and INV, XOR2 on the spare XOR2
proc rebuild { gate spares } {
  lassign $gate kind inst nets setup hold
  lassign $nets a b y
  set name [$inst getName]
  set first [lindex $spares 0]
  switch [lindex [split $first _] end-1] {
    nand2 - nor2 {
      set inverter [lindex $spares 1]
      set middle ${first}_y
      set lines [list "net $middle" {*}[spare_input $first A $a] {*}[spare_input $first B $b] "connect $first/Y $middle" \
        {*}[spare_input $inverter A $middle] "disconnect $name/Y" "connect $inverter/Y $y"]
      set how "[string toupper [lindex [split $first _] end-1]] and INV"
    }
    ao22 {
      set lines [list {*}[spare_input $first A1 $a] {*}[spare_input $first A2 $b] "disconnect $name/Y" "connect $first/Y $y"]
      set how "AO22, B1 and B2 left on the tie,"
    }
    xor2 {
      set lines [list {*}[spare_input $first A $a] {*}[spare_input $first B $b] "disconnect $name/Y" "connect $first/Y $y"]
      set how XOR2
    }
  }
  emit "[string toupper $kind] $name ([format %.0f $setup] ps setup, [format %.0f $hold] ps hold) rebuilt as $how on [join $spares { and }]; its output is left open" $lines
  take [list $a $b $y $name {*}$spares]
}

proc clone { register spare } {
  lassign $register inst data moved setup hold
  set name [$inst getName]
  set lines [spare_input $spare D $data]
  foreach load $moved {
    lassign $load far cell pin
    lappend lines "disconnect $cell/$pin" "connect $cell/$pin ${spare}_qn"
  }
  emit "register $name ([format %.0f $setup] ps setup, [format %.0f $hold] ps hold at the clone) cloned onto $spare, whose QN takes [llength $moved] of its QN loads; the spare's scan link stays" $lines
  take [list $name $data $spare ${spare}_qn {*}[lmap load $moved { lindex $load 1 }]]
}

proc repower { candidate spare } {
  lassign $candidate net near setup count
  set output ${spare}_y
  set lines [list "net $output" {*}[spare_input $spare A $net] "connect $spare/Y $output"]
  foreach load $near {
    lassign $load far cell pin
    lappend lines "disconnect $cell/$pin" "connect $cell/$pin $output"
  }
  emit "$spare repowers [llength $near] of the $count loads of $net ([format %.0f $setup] ps setup)" $lines
  take [list $net $output $spare {*}[lmap load $near { lindex $load 1 }]]
}

proc repower_first { nets spare } {
  foreach item $nets {
    if { [free [list [lindex $item 0] {*}[lmap load [lindex $item 1] { lindex $load 1 }]]] } {
      repower $item $spare
      return 1
    }
  }
  return 0
}

# the cluster of an end that suits a role best: three gates and a net for the gate end, a register, a
# gate and a net for the flop end
proc best_cluster { end role } {
  set best {}
  foreach cluster [dict get $::ends $end] {
    set gates [near_gates $cluster]
    set nets [near_nets $cluster]
    set ands [llength [lsearch -all -index 0 $gates and2]]
    set twos [expr {$ands + [llength [lsearch -all -index 0 $gates or2]]}]
    if { ![llength $nets] } continue
    if { $role eq "gates" } {
      if { $ands < 2 || $twos < 3 } continue
      set score [expr {$twos + [llength $nets]}]
      set registers {}
    } else {
      if { !$twos } continue
      set registers [near_registers $cluster]
      if { ![llength $registers] } continue
      set score [expr {[llength $registers] + $twos + [llength $nets]}]
    }
    if { ![llength $best] || $score > [lindex $best 0] } { set best [list $score $cluster $gates $registers $nets] }
  }
  return $best
}

# the gate end and the flop end: the west end takes the gates where both orders fit. The ends start at the
# outer ECO_END_SHARE of the core's width and widen by ECO_END_STEP of it, up to ECO_END_SHARE_MAX, while no
# pair fits: where macro columns fill the ends of the outline (the derivative), its outer quarter holds only
# the few clusters below them, and the spare field starts further in.
set plan {}
set share $::env(ECO_END_SHARE)
while { ![llength $plan] && $share <= $::env(ECO_END_SHARE_MAX) + 1e-9 } {
  set ends [ends_at $share]
  utl::info FLW 1970 "[dict size $clusters] spare clusters; in the outer [format %.0f [expr {100 * $share}]]% of the core's width at either side, [llength [dict get $ends west]] at the west end and [llength [dict get $ends east]] at the east end"
  foreach {gate_end flop_end} {west east east west} {
    set gate_side [best_cluster $gate_end gates]
    set flop_side [best_cluster $flop_end flop]
    utl::info FLW 1971 "gates at the $gate_end end: [expr {[llength $gate_side] ? [lindex $gate_side 1] : "no cluster"}]; register at the $flop_end end: [expr {[llength $flop_side] ? [lindex $flop_side 1] : "no cluster"}]"
    if { [llength $gate_side] && [llength $flop_side] } {
      set plan [list $gate_end $gate_side $flop_end $flop_side]
      break
    }
  }
  set share [expr {$share + $::env(ECO_END_STEP)}]
}
if { ![llength $plan] } { utl::error FLW 1972 "no pair of clusters at the two ends fits the rehearsal, up to the outer [format %.0f [expr {100 * $::env(ECO_END_SHARE_MAX)}]]% of the core's width" }
lassign $plan gate_end gate_side flop_end flop_side

# gate end: AND2 on NAND2 and INV, OR2 on NOR2 and INV (or a second AND2), AND2 on AO22, a repowered net
lassign $gate_side score cluster gates registers nets
set gate_cluster $cluster
rebuild [first_free $gates and2] [list ${cluster}_nand2_0 ${cluster}_inv_0]
set gate [first_free $gates or2]
if { [llength $gate] } {
  rebuild $gate [list ${cluster}_nor2_0 ${cluster}_inv_1]
} else {
  rebuild [first_free $gates and2] [list ${cluster}_nand2_1 ${cluster}_inv_1]
}
set gate [first_free $gates and2]
if { ![llength $gate] } { utl::error FLW 1973 "$cluster has no third gate left for its AO22" }
rebuild $gate [list ${cluster}_ao22_0]
if { ![repower_first $nets ${cluster}_buf_0] } { utl::error FLW 1974 "$cluster has no net left to repower" }

# flop end: the clone, a two-input gate, an AND2 on AO22 and an XOR2 where they are near, a repowered net
lassign $flop_side score cluster gates registers nets
set flop_cluster $cluster
foreach register $registers {
  if { [free [list [[lindex $register 0] getName] [lindex $register 1] {*}[lmap load [lindex $register 2] { lindex $load 1 }]]] } {
    clone $register ${cluster}_dff_0
    break
  }
}
if { ![dict exists $taken ${cluster}_dff_0] } { utl::error FLW 1975 "no register near $cluster is free to clone" }
set gate [first_free $gates {and2 or2}]
if { ![llength $gate] } { utl::error FLW 1976 "$cluster has no two-input gate left" }
rebuild $gate [list ${cluster}_[expr {[lindex $gate 0] eq "and2" ? "nand2_0" : "nor2_0"}] ${cluster}_inv_0]
set gate [first_free $gates and2]
if { [llength $gate] } { rebuild $gate [list ${cluster}_ao22_0] }
set gate [first_free $gates xor2]
if { [llength $gate] } { rebuild $gate [list ${cluster}_xor2_0] }
if { ![repower_first $nets ${cluster}_buf_0] } { utl::error FLW 1977 "$cluster has no net left to repower" }

# the patch, with the spares counted by kind
set spares [lsort [lmap name [dict keys $taken] { expr {[regexp {^spare_c\d+_[a-z0-9]+_\d+$} $name] ? $name : [continue]} }]]
set kinds [lsort -unique [lmap spare $spares { lindex [split $spare _] end-1 }]]
if { [llength $spares] < 10 || [llength $kinds] < 3 || "dff" ni $kinds } {
  utl::error FLW 1978 "the rehearsal takes [llength $spares] spares of the kinds $kinds, where ten of three kinds with a flop are needed"
}
set handle [open $::env(OUT) w]
puts $handle "# Rehearsal ECO on the base layout, which keeps the function: gates rebuilt on the spares of $gate_cluster"
puts $handle "# ($gate_end end), a register cloned onto the spare flop of $flop_cluster ($flop_end end) and a net repowered at each."
puts $handle "# Generated by flow/eco_patch_rehearsal.tcl ($::env(ECO_PICK_COMMAND)) from the base's routed database and"
puts $handle "# its extraction; generate it again once the base is rebuilt. [llength $spares] spares of [llength $kinds] kinds: [join $kinds {, }]."
puts $handle [join $patch "\n"]
close $handle
utl::info FLW 1979 "$::env(OUT): [llength $spares] spares in $gate_cluster and $flop_cluster, kinds [join $kinds { }]"
