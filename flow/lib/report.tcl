proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc count_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Timing, area and electrical figures of a stage, in a report and a line of metrics.
proc report_stage {name} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$name.txt

  sta::redirect_file_begin $report
  report_units
  puts "\nSETUP"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts "\nHOLD"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  puts "\nELECTRICAL"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "\nAREA"
  report_design_area
  sta::redirect_file_end

  lassign [count_cells] cells slvt
  set metrics [dict create \
    stage $name \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    utilization_pct [format %.1f [core_utilization]] \
    cells $cells \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
  set handle [open $build_dir/reports/$name.metrics w]
  dict for {key value} $metrics { puts $handle "$key $value" }
  close $handle
  puts "$name: [dict values $metrics]"
}

# Worst slew at a register's clock pin, the SRAMs included, on the parasitics of the session.
proc report_clock_pin_slew {stage} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: worst clock pin slew %.1f ps at %s, %d pins over 60 ps" $stage $worst $worst_pin $over]
}
