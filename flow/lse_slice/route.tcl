source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/clock_leaves.tcl

set pass [expr {[info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : "split"}]
set ::clock_tree_built 1

proc route_layers {} {
  global signal_layers clock_layers
  # LAYERS
  # Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the power grid.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # M2 and M3 carried most of the router's markers on run M (M3 58.8% used at global route, M7
  # 6.2%). With less of them offered to the global router, long wires move to M5 and M7 (M3 demand
  # 730k -> 522k, M7 54k -> 134k on run M's placement), and the detailed router's first pass over a
  # third of the die found 5,215 markers in place of 6,269, 5% faster (runs/route_time.rst).
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.5
}

if {$pass eq "split"} {
  open_stage $build_dir/4_cts.odb {SS FF}
  set_propagated_clock [all_clocks]
  route_layers

  # GLOBAL ROUTE
  global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 5_1_global_route

  # SLOW CLOCK LEAVES ON GLOBAL-ROUTE WIRES
  # On global-route wires some leaves that the clock stage judged at 40 ps on estimated wires
  # reach more (run M's placement with the clock stage of 576eac7: a leaf of the ring's exit
  # clock, 13 registers, 96 ps at SS against the 60 ps limit). Each net over 45 ps that drives a
  # register, clock gate or SRAM is split once more here; trunks that drive only buffers are left
  # alone, so that the tree's balance holds. Repair runs in a process of its own: in this session,
  # after the split's edits, repair_design stopped with EST-0104 (inconsistent parasitics state),
  # with or without parasitics estimated again.
  global_route -start_incremental
  set splits [split_slow_clock_leaves 45.0 clkbuf_route_split clknet_route_split global_routing 1 1]
  global_route -end_incremental
  puts "route: $splits clock leaves split on global-route wires"
  write_db $build_dir/5_0_split.odb
} elseif {$pass eq "global"} {
  open_stage $build_dir/5_0_split.odb {SS FF}
  set_propagated_clock [all_clocks]
  route_layers
  global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # REPAIR AT GLOBAL ROUTE
  # The clock tree's buffers are held while repair runs (kit.tcl).
  global_route -start_incremental
  set held [hold_clock_tree]
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -max_passes 5
  repair_timing -hold -hold_margin 10
  # Timing repair leaves slew misses behind it: run M's repaired global route still had 94 pins
  # over 320 ps (up to 511 ps, u_replay), and its routed layout 250 at SS in the sign-off run.
  # Electrical repair runs once more, with a margin for the routed wires.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  release_clock_tree $held
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage 5_2_global_route_repaired
  report_clock_pin_slew 5_2_global_route_repaired
  write_db $build_dir/5_1_global_route.odb
} else {
  # DETAILED ROUTE
  open_stage $build_dir/5_1_global_route.odb {SS FF}
  # FLOW_THREADS gives the router more threads than the flow's eight; it repeats exactly at one count.
  if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set_thread_count $::env(FLOW_THREADS)
  }
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # ROUTE_END_ITER limits the router's iterations: a first full pass may stop dirty after the first
  # (ROUTE_END_ITER=1) to reach the GDS and the sign-off run.
  set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" ? $::env(ROUTE_END_ITER) : 64}]
  # Each iteration's markers are kept, to find where the router spends its time.
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1
  check_antennas -report_file $build_dir/reports/5_antenna.rpt

  report_stage 5_3_route
  write_db $build_dir/5_route.odb
}
