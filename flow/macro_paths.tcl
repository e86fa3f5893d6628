set stage $::env(STAGE)
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(DB)
if { $stage ne "3_place" } { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(LAYER_RC)
if { $stage ne "3_place" } { set_propagated_clock [all_clocks] }
if { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# instruction-bank macro pins by role
set banks [get_cells {u_imem*.u_ram_*}]
set control_pins [get_pins -of_objects $banks -filter "direction == input && name !~ wd_in* && name != clk"]
set write_pins [get_pins -of_objects $banks -filter "name =~ wd_in*"]
set read_pins [get_pins -of_objects $banks -filter "name =~ rd_out*"]
set thread_flops [get_cells -filter "is_sequential" {gen_thread*}]
set dma_flops [get_cells -filter "is_sequential" {u_dma*}]
set store_banks [get_cells {u_lmem*.u_ram}]
set store_control [get_pins -of_objects $store_banks -filter "direction == input && name !~ wd_in* && name != clk"]
set store_read [get_pins -of_objects $store_banks -filter "name =~ rd_out*"]
set mac_flops [dict create]
foreach unit {u_mac0 u_mac1} { dict set mac_flops $unit [get_cells -filter "is_sequential" "$unit.*"] }

proc worst { delay corner args } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if { ![llength $paths] } { return [list "-" "no path"] }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set handle [open $::env(OUT) w]
puts $handle "stage $stage"
puts $handle [format "%-34s %-6s %10s  %s" group check "slack ps" path]
foreach {group delay corner args} [list \
  "F1 fetch and DMA address to bank" max slow [list -to $control_pins] \
  "F2 bank read to thread queue" max slow [list -through $read_pins -to $thread_flops] \
  "DMA write data to bank" max slow [list -to $write_pins] \
  "DMA read, bank to response buffer" max slow [list -through $read_pins -to $dma_flops] \
  "local-store address and enables" max slow [list -to $store_control] \
  "DMA read, local store to response" max slow [list -through $store_read -to $dma_flops] \
  "multiply-add unit 0" max slow [list -from [dict get $mac_flops u_mac0] -to [dict get $mac_flops u_mac0]] \
  "multiply-add unit 1" max slow [list -from [dict get $mac_flops u_mac1] -to [dict get $mac_flops u_mac1]] \
  "bank inputs, hold" min fast [list -to [concat $control_pins $write_pins]] \
  "bank inputs, hold" min slow [list -to [concat $control_pins $write_pins]]] {
  lassign [worst $delay $corner {*}$args] slack path
  puts $handle [format "%-34s %-6s %10s  %s" $group "[expr {$delay eq {max} ? {setup} : {hold}}] $corner" $slack $path]
}

# hold buffers in the input cones of the instruction banks' macros
set hold_buffers {}
foreach cell [get_fanin -to [concat $control_pins $write_pins] -only_cells -flat -levels 16] {
  if { [string match hold* [get_full_name $cell]] } { lappend hold_buffers [get_full_name $cell] }
}
set all_hold [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
puts $handle "hold buffers before the instruction banks' inputs: [llength [lsort -unique $hold_buffers]] of $all_hold in the block"
# span of each multiply-add unit, the middle nine tenths of its registers in x
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach unit {u_mac0 u_mac1} {
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "$unit.*" [$inst getName]] } {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  if { $count } {
    puts $handle [format "column of %s: %d registers, x %.1f to %.1f um (middle nine tenths), %.1f um wide" $unit $count \
      [lindex $xs [expr {int(0.05 * $count)}]] [lindex $xs [expr {int(0.95 * $count)}]] \
      [expr {[lindex $xs [expr {int(0.95 * $count)}]] - [lindex $xs [expr {int(0.05 * $count)}]]}]]
  } else {
    puts $handle "column of $unit: no cells"
  }
}
close $handle
