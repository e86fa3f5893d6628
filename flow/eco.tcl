set run $::env(RUN)
set reports $run/reports
source $::env(STAGE_SLACK_TCL)

define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# misses on the extracted routed design
report_stage_slack 5_4_eco_before 0
set misses [dict create \
  setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)}] \
  hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)}]]

# the scan_en tree is a constant under the functional case analysis, so its slew and load are only seen,
# and repaired, with the enable freed and given an arrival; sign-off checks them in both modes
set_input_delay 0 -clock clk [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
dict set misses slew [sta::max_slew_violation_count]
dict set misses capacitance [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]

# Placement repair can fold an input's port buffer into the gate that it drives (dma_rsp_ready on the
# derivative), while every port must meet a buffer or an inverter, so such an input gets a buffer again at its pin.
# The scan ports are left out: they are added in layout, and scan_en is a constant in every sign-off mode.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] || [string match scan_* [$bterm getName]] } continue
  set logic [lmap iterm [$net getITerms] {
    expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : [[$iterm getInst] getName]}
  }]
  if { ![llength $logic] } continue
  if { [$bterm getIoType] ne "INPUT" } {
    utl::error FLW 964 "output [$bterm getName] meets [join $logic {, }] with no buffer between"
  }
  lappend unbuffered $bterm
}
dict set misses ports [llength $unbuffered]
utl::info FLW 961 "routed design misses: $misses"
if { ![tcl::mathop::+ {*}[dict values $misses]] } {
  file copy -force $::env(DB) $::env(OUT)
  utl::info FLW 962 "nothing to repair, the routed database is taken as it is"
  exit 0
}

# pins and places of every signal net before the edits
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getMaster]
    }]]
  }
  return $pins
}

set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
remove_fillers
set pins_before [net_pins]

# repairs, placed among the routed cells
global_route -start_incremental
set microns [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm $unbuffered {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name input -net_name [$bterm getName]_buffered]
  utl::info FLW 965 "[$bterm getName] buffered again by [get_full_name $buffer]"
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# wires of every net whose pins changed or moved go, and those nets are routed again
set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  incr changed
}
utl::info FLW 963 "$changed nets changed by the repairs"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set ::route_report $reports/5_4_eco_drc_final.rpt
source [file dirname [info script]]/route_finish.tcl

filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(OUT)
