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

# The buffer driving a net, if a buffer drives it.
proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc buffer_output_arrival {buffer} {
  return [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
}

# Median late arrival at the clock pins of a clock's registers (the SRAMs left out).
proc register_clock_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { error "clock: no register of $clock has an arrival" }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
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

  # Hung on a leaf's net with a long wire, an SRAM clock pin (25 fF) arrived 85 ps after that leaf's
  # registers, with a slew near 200 ps, and the SRAM's 50 ps hold then took five to seven hold
  # buffers on each of its inputs (9,510 hold buffers in all, the most crowded places of the detailed
  # route). Each SRAM now gets a buffer of its own beside its clock pin, driven from the tree net,
  # on the way up from the nearest leaf, whose buffer arrives early enough for the SRAM to be clocked
  # with the median register of its clock.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sram_buffer_delay 25.0
  # Timing is read for every SRAM before the first buffer goes in: an inserted buffer leaves the
  # parasitics stale (EST-0104) until they are estimated again.
  foreach sram [sram_instances] {
    lassign [$sram getLocation] x y
    set net [nearest_leaf_net $clock_root($sram) $x $y]
    set clock [get_property [get_pins [[net_buffer $net] getName]/Y] clocks]
    set target [register_clock_arrival $clock]
    set tree [tree_nets $clock_root($sram)]
    while {[buffer_output_arrival [net_buffer $net]] + $sram_buffer_delay > $target} {
      set parent [buffer_input_net [net_buffer $net]]
      if {$parent eq "NULL" || [lsearch -exact $tree $parent] < 0 || [net_buffer $parent] eq ""} break
      set net $parent
    }
    set sram_net($sram) $net
    puts [format "clock: %s behind %s, a tree net of %s (buffer arrival %.1f ps, registers' median %.1f ps)" \
      [$sram getName] [$net getName] [$clock_root($sram) getName] \
      [buffer_output_arrival [net_buffer $net]] $target]
  }
  # The buffers go in through the database: the resizer's insert_buffer stops on the estimated
  # parasitics here (EST-0104).
  set sram_index 0
  set block [ord::get_db_block]
  set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach sram [sram_instances] {
    set pin_box [$clock_pin($sram) getBBox]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
    set buffer_net [odb::dbNet_create $block clknet_sram_$sram_index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $sram_net($sram)
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin($sram) connect $buffer_net
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr sram_index
  }
  detailed_placement
  estimate_parasitics -placement
  foreach sram [sram_instances] {
    set pin [get_pins [$sram getName]/clk]
    puts [format "clock: %s clock pin arrival %.1f ps, slew %.1f ps" [$sram getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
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
