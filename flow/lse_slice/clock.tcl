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

# Nets below a clock net through buffers only (tree, delay and wire buffers): a clock gate starts
# another clock.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set next [$iterm getNet]
        if {$next ne "NULL" && [lsearch -exact $found $next] < 0} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# The leaf of a clock net's own tree nearest to a point: a net of that tree driven by a buffer and
# loaded by flops.
proc nearest_leaf_net {root x y} {
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set driver ""
    set drives_flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { set driver $inst }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {$driver eq "" || !$drives_flops} continue
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock: no leaf of [$root getName] drives flops" }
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
  # Each SRAM goes back on a leaf of its own clock net's tree, never behind a clock gate.
  foreach sram [sram_instances] {
    set clock_pin($sram) [$sram findITerm clk]
    set clock_root($sram) [$clock_pin($sram) getNet]
    $clock_pin($sram) disconnect
  }

  # TREE
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

  foreach sram [sram_instances] {
    lassign [$sram getLocation] x y
    set net [nearest_leaf_net $clock_root($sram) $x $y]
    $clock_pin($sram) connect $net
    puts "clock: [$sram getName] on [$net getName], a leaf of [$clock_root($sram) getName]"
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
