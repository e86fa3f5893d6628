proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  return $default
}

set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# libraries and wires
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_CELL_LEFS] { read_lef -library $lef }
flow_source [setting SYNTH_RC]

# design rules
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
set_clock_gating -off
set_tie_cells -per_port -z_outputs -high [list TIEHIx1_ASAP7_75t_[setting SYNTH_VT_TAG] H] -low [list TIELOx1_ASAP7_75t_[setting SYNTH_VT_TAG] L]

# sources
set options {}
foreach dir [setting SYNTH_INCLUDES] { lappend options -include $dir }
foreach value [setting SYNTH_PARAMETERS] { lappend options -parameter $value }
read_rtl -top [setting SYNTH_TOP] {*}$options {*}[setting SYNTH_FILES]

# constraints
foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]

synthesize -stages $out/stages

write_netlist $out/[setting SYNTH_TOP].v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_wns >> $out/timing.txt
report_tns >> $out/timing.txt
