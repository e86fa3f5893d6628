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
close $handle
