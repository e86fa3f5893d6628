# worst paths of each group at a saved stage, in the timing set-up that the stage reports use
source flow/timing_setup.tcl
stage_timing_setup
set stage $::env(STAGE)

# instruction-bank macro pins by role
set banks [get_cells {u_imem*.u_ram*}]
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

set packer_flops [get_cells -filter "is_sequential" {u_packer.*}]
set bank_flops [get_cells -filter "is_sequential" {gen_bank*}]
set unit_flops [get_cells -filter "is_sequential" {u_mac* u_shuffle.* u_lsu.*}]
# the accumulators of each multiply-add unit, read and written in E2
set acc_flops [dict create]
foreach unit {u_mac0 u_mac1} { dict set acc_flops $unit [get_cells -filter "is_sequential" "$unit.gen_acc*"] }

# the worst path of a group: its slack, its ends, and its data path (from the launching register's output or the
# input port) split into cell and wire delay
proc worst { delay corner args } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if { ![llength $paths] } { return [list "-" "-" "-" "no path"] }
  set path [lindex $paths 0]
  set cell 0.0
  set wire 0.0
  set last_pin ""
  set last_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if { $last_pin ne "" } {
      set step [expr {$time - $last_time}]
      if { ![$pin is_top_level_port] && ![$last_pin is_top_level_port] && [$pin instance] eq [$last_pin instance] } {
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set last_pin $pin
    set last_time $time
  }
  return [list [format %.1f [get_property $path slack]] [format %.1f $cell] [format %.1f $wire] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set handle [open $::env(OUT) w]
puts $handle "stage $stage"
puts $handle "period [format %.1f [get_property [get_clocks clk] period]]"
puts $handle [format "%-34s %-10s %9s %7s %7s  %s" group check "slack ps" cell wire path]
foreach {group delay corner args} [list \
  "F1 fetch and DMA address to bank" max slow [list -to $control_pins] \
  "F2 bank read to thread queue" max slow [list -through $read_pins -to $thread_flops] \
  "DMA write data to bank" max slow [list -to $write_pins] \
  "DMA read, bank to response buffer" max slow [list -through $read_pins -to $dma_flops] \
  "local-store address and enables" max slow [list -to $store_control] \
  "DMA read, local store to response" max slow [list -through $store_read -to $dma_flops] \
  "multiply-add unit 0" max slow [list -from [dict get $mac_flops u_mac0] -to [dict get $mac_flops u_mac0]] \
  "multiply-add unit 1" max slow [list -from [dict get $mac_flops u_mac1] -to [dict get $mac_flops u_mac1]] \
  "accumulate loop, unit 0" max slow [list -to [dict get $acc_flops u_mac0]] \
  "accumulate loop, unit 1" max slow [list -to [dict get $acc_flops u_mac1]] \
  "packer issue word" max slow [list -from $packer_flops] \
  "operand network" max slow [list -from $bank_flops -to $unit_flops] \
  "dispatch port inputs" max slow [list -from [get_ports disp_*]] \
  "dispatch port outputs" max slow [list -to [get_ports disp_*]] \
  "DMA port inputs" max slow [list -from [get_ports dma_*]] \
  "DMA port outputs" max slow [list -to [get_ports dma_*]] \
  "register port inputs" max slow [list -from [get_ports cfg_*]] \
  "register port outputs" max slow [list -to [get_ports cfg_*]] \
  "bank inputs, hold" min fast [list -to [concat $control_pins $write_pins]] \
  "bank inputs, hold" min slow [list -to [concat $control_pins $write_pins]]] {
  lassign [worst $delay $corner {*}$args] slack cell wire path
  puts $handle [format "%-34s %-10s %9s %7s %7s  %s" $group "[expr {$delay eq {max} ? {setup} : {hold}}] $corner" $slack $cell $wire $path]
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
