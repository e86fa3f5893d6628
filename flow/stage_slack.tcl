# setup and hold of a stage, and every setup endpoint under its margin
proc report_stage_slack { stage margin } {
  set file $::env(REPORTS_DIR)/margin_$stage.txt
  set handle [open $file w]
  puts $handle "stage $stage"
  puts $handle "margin $margin"
  # the core clock's period, by which a grade's own checks know the constraints that a report was made with
  puts $handle "period [format %.1f [get_property [get_clocks clk] period]]"
  close $handle
  report_worst_slack -max -digits 2 >> $file
  report_tns -max -digits 2 >> $file
  report_worst_slack -min -digits 2 >> $file
  report_tns -min -digits 2 >> $file
  report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -digits 2 >> $file
}

# mean clock arrival of every register, with the registers on port paths marked
proc report_clock_arrivals { stage } {
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_name $port] in {scan_en rst_n cfg_rst_n} ? [continue] : $port}
  }]
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_name [$pin instance]] input
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if { [$pin is_top_level_port] } continue
    dict set port_registers [get_name [$pin instance]] output
  }

  set handle [open $::env(REPORTS_DIR)/clock_$stage.tsv w]
  puts $handle "clock\tperiod\tregister\tearly\tlate\tport"
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if { [get_property $cell is_macro] } continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set name [get_name $cell]
      set port [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
      puts $handle "[get_name $clock]\t$period\t$name\t$early\t$late\t$port"
    }
  }
  close $handle
}
