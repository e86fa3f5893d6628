# hold at the SI pin of every scan link at the fast corner, against where the clock paths of its two
# flops meet
set stage $::env(STAGE)
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
if { $stage ne "3_place" } { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(LAYER_RC)
if { $stage ne "3_place" } { set_propagated_clock [all_clocks] }
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} elseif { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
proc is_scan_flop { inst } { string match SDFH* [[$inst getMaster] getName] }

# the one signal input of a buffer-like cell on a link, or NULL
proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs $iterm }
  }
  if { [llength $inputs] != 1 } { return NULL }
  return [lindex $inputs 0]
}

# the clock-tree path of a net, from the net up to the root: a list of net names
proc tree_path { net } {
  set path {}
  while { $net ne "NULL" } {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    set cell [$driver getInst]
    # a clock gate passes the clock from its CLK pin
    set input [$cell findITerm CLK]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { set input [single_input $cell] }
    if { $input eq "NULL" } break
    set net [$input getNet]
    if { [llength $path] > 40 } break
  }
  return $path
}

proc fmt { value } {
  if { $value eq "" } { return "-" }
  return [format %.1f $value]
}

# arrival of the rising clock at a clock pin, mean of early and late, in ps
proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { abs($early) > 1e6 || abs($late) > 1e6 } { return "" }
  return [expr {($early + $late) / 2.0}]
}

set handle [open $::env(OUT) w]
puts $handle "launch\tcapture\tlaunch_leaf\tcapture_leaf\tsame_leaf\tlevels_up\tlaunch_arrival_ps\tcapture_arrival_ps\tskew_ps\thold_skew_ps\tbuffers\thold_slack_ps\tdistance_um"
set dbu [$block getDbUnitsPerMicron]
set links 0
set same 0
set level_count [dict create]
set skews {}
set skews_same {}
set skews_other {}
set hold_skews {}
set hold_skews_same {}
set hold_skews_other {}
set violating 0
set violating_same 0
set violating_other 0
set buffered 0
set buffers_total 0
set slacks {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if { $net eq "NULL" } continue
  # back through buffers to the launching flop
  set buffers 0
  set launch NULL
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    set cell [$driver getInst]
    if { [is_scan_flop $cell] } {
      set launch $cell
      break
    }
    set input [single_input $cell]
    if { $input eq "NULL" } break
    incr buffers
    set net [$input getNet]
  }
  if { $launch eq "NULL" } continue
  incr links
  set launch_clock [[$launch findITerm CLK] getNet]
  set capture_clock [[$inst findITerm CLK] getNet]
  set launch_path [tree_path $launch_clock]
  set capture_path [tree_path $capture_clock]
  set is_same_leaf [expr {[$launch_clock getName] eq [$capture_clock getName]}]
  set up ""
  for { set i 0 } { $i < [llength $capture_path] } { incr i } {
    if { [lindex $capture_path $i] in $launch_path } {
      set up $i
      break
    }
  }
  # the hold check sees the launch clock early and the capture clock late; the part of both that runs
  # through the common clock path up to the ancestor where they meet is credited back (pessimism removal)
  set hold_skew ""
  set early [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
  set late [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if { $up ne "" && abs($early) < 1e6 && abs($late) < 1e6 } {
    set common_driver [[$block findNet [lindex $capture_path $up]] getFirstOutput]
    set credit 0.0
    if { $common_driver ne "NULL" } {
      set common_pin [get_pins "[[$common_driver getInst] getName]/[[$common_driver getMTerm] getName]"]
      set credit [expr {[get_property $common_pin arrival_max_rise] - [get_property $common_pin arrival_min_rise]}]
    }
    set hold_skew [expr {$late - $early - $credit}]
    lappend hold_skews $hold_skew
    if { $is_same_leaf } { lappend hold_skews_same $hold_skew } else { lappend hold_skews_other $hold_skew }
  }
  set is_same [expr {[$launch_clock getName] eq [$capture_clock getName]}]
  if { $is_same } { incr same }
  dict incr level_count $up
  set launch_arrival [clock_arrival [get_pins [$launch getName]/CLK]]
  set capture_arrival [clock_arrival [get_pins [$inst getName]/CLK]]
  set skew ""
  if { $launch_arrival ne "" && $capture_arrival ne "" } {
    set skew [expr {$capture_arrival - $launch_arrival}]
    lappend skews $skew
    if { $is_same } { lappend skews_same $skew } else { lappend skews_other $skew }
  }
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if { abs($slack) > 1e6 } {
    set slack ""
  } else {
    lappend slacks $slack
    if { $slack < 0 } {
      incr violating
      if { $is_same } { incr violating_same } else { incr violating_other }
    }
  }
  if { $buffers } { incr buffered }
  incr buffers_total $buffers
  lassign [$launch getLocation] lx ly
  lassign [$inst getLocation] cx cy
  set distance [expr {(abs($lx - $cx) + abs($ly - $cy)) / double($dbu)}]
  puts $handle [join [list [$launch getName] [$inst getName] [$launch_clock getName] [$capture_clock getName] $is_same $up \
    [fmt $launch_arrival] [fmt $capture_arrival] [fmt $skew] [fmt $hold_skew] $buffers [fmt $slack] [format %.2f $distance]] "\t"]
}
close $handle

proc stats { values } {
  if { ![llength $values] } { return "n=0" }
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($n)}]
  set abs_mean [expr {[tcl::mathop::+ {*}[lmap v $sorted { expr {abs($v)} }]] / double($n)}]
  return [format "n=%d mean=%+.1f mean|.|=%.1f min=%+.1f p5=%+.1f median=%+.1f p95=%+.1f max=%+.1f" $n $mean $abs_mean \
    [lindex $sorted 0] [lambda_pct $sorted 0.05] [lambda_pct $sorted 0.5] [lambda_pct $sorted 0.95] [lindex $sorted end]]
}
proc lambda_pct { sorted q } { lindex $sorted [expr {min([llength $sorted] - 1, int($q * [llength $sorted]))}] }
proc count_above { values limit } { llength [lmap v $values { expr {$v > $limit ? $v : [continue]} }] }

set summary [open [regsub {\.tsv$} $::env(OUT) .txt] w]
puts $summary "scan links of $::env(DB) (stage $stage[expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? ", $::env(SPEF)" : ""}]), fast corner"
puts $summary "links: $links; sharing a leaf: $same ([format %.1f [expr {100.0 * $same / max(1, $links)}]]%)"
set levels {}
foreach key [lsort [dict keys $level_count]] { lappend levels "$key:[dict get $level_count $key]" }
puts $summary "tree levels from the capture leaf up to the common ancestor (0 = same leaf): [join $levels { }]"
puts $summary "skew (capture minus launch clock arrival, ps), all links:         [stats $skews]"
puts $summary "skew, links within one leaf:                                        [stats $skews_same]"
puts $summary "skew, links across leaves:                                          [stats $skews_other]"
puts $summary "hold skew (capture late minus launch early, less the common path's credit), all: [stats $hold_skews]"
puts $summary "hold skew, links within one leaf:                                   [stats $hold_skews_same]"
puts $summary "hold skew, links across leaves:                                     [stats $hold_skews_other]"
puts $summary "links with the capture clock later by more than 5 / 10 / 20 ps:     [count_above $skews 5] / [count_above $skews 10] / [count_above $skews 20]"
puts $summary "hold slack at SI (ps):                                              [stats $slacks]"
puts $summary "links missing hold: $violating ($violating_same within a leaf, $violating_other across leaves); under the repair target of 10 ps: [llength [lmap v $slacks { expr {$v < 10 ? $v : [continue]} }]]"
puts $summary "links with buffers between QN and SI: $buffered, buffers on them: $buffers_total"
close $summary
