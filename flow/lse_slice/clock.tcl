source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

set pass [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : "tree"}]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10
set setup_repair_tns [expr {[info exists ::env(SETUP_REPAIR_TNS)] && $::env(SETUP_REPAIR_TNS) ne "" ? $::env(SETUP_REPAIR_TNS) : 100}]

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# The leaf buffer of the register tree nearest to a point.
proc nearest_leaf_net {x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set drives_flops 0
    foreach load [$output getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} { set drives_flops 1; break }
    }
    if {!$drives_flops} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return $best
}

if {$pass eq "tree"} {
  open_stage $build_dir/3_place.odb {SS FF}

  # CLOCK WIRES
  # Clock nets route on M4 to M7. The platform estimates them at 51 ohm/um, M5 has 19.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  # SRAM CLOCK PINS
  # The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
  # registers, which costs hold buffers on every macro input. They join the register tree instead.
  foreach sram [sram_instances] {
    set clock_pin($sram) [$sram findITerm clk]
    $clock_pin($sram) disconnect
  }

  # TREE
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

  foreach sram [sram_instances] {
    lassign [$sram getLocation] x y
    set net [nearest_leaf_net $x $y]
    $clock_pin($sram) connect $net
    puts "clock: [$sram getName] on [$net getName]"
  }

  # SCAN ORDER ALONG THE TREE
  # The chains were stitched by location before the tree existed. Stitched again now, the flops of
  # one leaf follow each other, and far fewer shift paths cross between leaves of unequal latency.
  scan_unstitch
  scan_stitch $scan_chains clk_core clk_ahb DLLx1_ASAP7_75t_L 10000

  # TIMING WITH THE TREE
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $sdc_func
  detailed_placement
  estimate_parasitics -placement
  report_stage 4_1_cts_tree

  # REPAIR
  # SETUP_REPAIR_TNS=0 limits setup repair to the worst paths. An RTL that misses the clock by
  # hundreds of picoseconds needs that: on such a design a repair of every failing endpoint ran
  # for over half an hour without finishing a pass. Hold is always repaired in full.
  repair_timing -setup -repair_tns $setup_repair_tns -max_passes 4 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect
  check_placement

  estimate_parasitics -placement
  report_stage 4_2_cts_func
  write_db $build_dir/4_cts.odb
} else {
  # SHIFT-MODE HOLD
  # Chains and the functional crossings from clk_ahb to clk_core are only timed for hold in shift mode.
  set ::clock_tree_built 1
  open_stage $build_dir/4_cts.odb {SS FF} $sdc_shift
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect
  check_placement

  estimate_parasitics -placement
  report_stage 4_3_cts_shift
  write_db $build_dir/4_cts.odb
}
