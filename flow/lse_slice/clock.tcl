source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock_leaves.tcl
source flow/lib/buffer_trees.tcl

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Mean late arrival of the clk_core registers behind clock gates and of the ungated ones, whose
# tree nets the tree builder names after clk_core_regs.
proc register_means {} {
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set ungated [string match *clk_core_regs [get_full_name [get_nets -of_objects $pin]]]
    lset sums $ungated [expr {[lindex $sums $ungated] + [get_property $pin arrival_max_rise]}]
    lset counts $ungated [expr {[lindex $counts $ungated] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    error "clock: [lindex $counts 0] gated and [lindex $counts 1] ungated clk_core registers"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { error "clock: no arrival at [llength $pins] clock pins" }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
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

  # ONE NON-DEFAULT RULE FOR THE TREE
  # The tree builder gives every tree that it builds a non-default rule of its own: on the release
  # build of ec974d9, 462 rules, all alike (default widths, double spacing), on 942 nets. The
  # detailed router's cost grows with the number of rules, not with the nets on them: its first
  # iteration on that build's clock stage (fourteen threads, to the end of its first batch) took
  # 5 min 12 s with the rules as built and 4 min 11 s with every net on the first rule, with the
  # same 5,188 markers, and the global route came out the same (1,246,661 um). Every net keeps
  # double spacing; the rules are checked alike before the nets move (runs/route_time.rst).
  merge_clock_ndrs

  # FAR LEAF BUFFERS
  # The tree builder leaves the last buffer of a small gated clock's tree at its tap, which can lie
  # far from the registers it drives. On the clean build of d9f8757, 48 such buffers stood more
  # than 20 um from the middle of their registers; one leaf of the ring's exit clock, 27 um away,
  # was routed through M2 and M3 in 115 um of wire and reached 124 ps of clock slew at TT (limit
  # 60 ps). A buffer that drives no other buffer and stands more than 10 um from the middle of its
  # sinks moves there, so that the long wire hangs on the tree net above it, on the clock layers.
  set block [ord::get_db_block]
  set leaf_moves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_buffer $net]
    if {$driver eq ""} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set middle_x [expr {$sum_x / [llength $sinks]}]
    set middle_y [expr {$sum_y / [llength $sinks]}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x) + abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
    if {$distance <= 10000} continue
    $driver setLocation [expr {$middle_x - [$box getDX] / 2}] [expr {$middle_y - [$box getDY] / 2}]
    $driver setPlacementStatus PLACED
    incr leaf_moves
    puts [format "clock: leaf buffer %s moved %.1f um to its %d sinks" [$driver getName] [expr {$distance / 1000.0}] [llength $sinks]]
  }
  if {$leaf_moves > 0} { detailed_placement }
  puts "clock: $leaf_moves leaf buffers moved to their sinks"

  # UNGATED REGISTERS
  # The tree builder hangs the ungated registers on a tree of their own (clk_core_regs) behind a
  # chain of delay buffers, meant to match them to the registers behind the clock gates. On run K
  # the chain came out about 50 ps too long: the ungated registers, which hold nearly all the port
  # registers, stood up to 81 ps after the clock's mean, and hold repair put in 5,000 buffers
  # between the two groups (runs/clock_report_runK.txt). Buffers of the chain are taken out, from
  # the tree's end, while the ungated mean stays more than half a stage after the gated mean.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ungated_root [$block findNet clk_core_regs]
  if {$ungated_root eq "NULL"} { error "clock: the tree builder left no net clk_core_regs" }
  lassign [register_means] gated_mean ungated_mean
  puts [format "clock: clk_core gated registers' mean %.1f ps, ungated %.1f ps" $gated_mean $ungated_mean]
  set stage_delay 25.0
  set removed 0
  while {$ungated_mean - $gated_mean > $stage_delay / 2} {
    set root_buffer [net_driver $ungated_root]
    set chain_net [buffer_input_net $root_buffer]
    set delay_buffer [net_driver $chain_net]
    if {$delay_buffer eq "" || ![string match delaybuf_* [$delay_buffer getName]]} break
    set input_net [buffer_input_net $delay_buffer]
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $chain_net
    incr removed
    estimate_parasitics -placement
    set before $ungated_mean
    lassign [register_means] gated_mean ungated_mean
    set stage_delay [expr {max(10.0, $before - $ungated_mean)}]
    puts [format "clock: delay buffer %d out, gated mean %.1f ps, ungated %.1f ps" $removed $gated_mean $ungated_mean]
  }

  # LATE LEAVES
  # A few leaves of the ungated tree hang on long branches. On run M's clock stage the leaves along
  # the south edge (3 to 10 registers each, the deframer's flit inputs, all port registers) hung on
  # a fifth-level net whose buffer stood 106 um further north, and came 75 to 128 ps after the
  # clock's mean; no other net of the ungated registers' own tree lies near them. Each leaf whose
  # registers come more than 30 ps after the mean of all clk_core registers moves to a net, within
  # 50 um, of the whole ungated tree of clk_core (the tree above the clock gates included, but
  # never a net behind a gate), with up to three BUFx2 stages in front of it, so that it lands
  # nearest to that mean. A BUFx4 beside the tap's buffer drives the wire to the leaf: hung on the
  # tap itself, two leaves and their wire delayed the clock gates behind that tap by 27 ps (first
  # trial on run M's placement). Wire is reckoned at 0.5 ps/um and each buffer at 15 ps.
  set arrival_of [dict create]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrival_of [sta::sta_to_db_pin $pin] $arrival
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set clock_mean [expr {$sum / $count}]
  set taps {}
  foreach net [tree_nets [[$block findBTerm clk_core] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set output [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend taps [list $net $output $x $y]
  }
  set leaves {}
  foreach net [tree_nets $ungated_root] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[dict exists $arrival_of $iterm]} {
        set sum [expr {$sum + [dict get $arrival_of $iterm]}]
        incr count
      }
    }
    if {$count > 0} { lappend leaves [list $net $driver [expr {$sum / $count}]] }
  }
  set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set isolation_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set moved_leaves 0
  set late_buffers 0
  set tap_use [dict create]
  foreach leaf [lsort -real -decreasing -index 2 $leaves] {
    lassign $leaf net driver mean
    if {$mean <= $clock_mean + 30.0} continue
    set internal [expr {$mean - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    lassign [$driver getLocation] leaf_x leaf_y
    set own [buffer_input_net $driver]
    set below [tree_nets $net]
    set best ""
    set best_error 0
    foreach tap $taps {
      lassign $tap tap_net output x y
      if {$tap_net eq $own || [lsearch -exact $below $tap_net] >= 0} continue
      if {[dict exists $tap_use [$tap_net getName]] && [dict get $tap_use [$tap_net getName]] >= 2} continue
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance > 50000} continue
      for {set stages 0} {$stages <= 3} {incr stages} {
        set estimate [expr {$output + 15.0 + 0.5e-3 * $distance + 15.0 * $stages + $internal}]
        if {$estimate > $mean - 15.0} continue
        set error [expr {abs($estimate - $clock_mean)}]
        if {$best eq "" || $error < $best_error} {
          set best $tap_net
          set best_error $error
          set best_estimate $estimate
          set best_stages $stages
        }
      }
    }
    if {$best eq ""} {
      puts [format "clock: leaf %s (%.1f ps) has no tree net within 50 um to move to" [$net getName] $mean]
      continue
    }
    set isolation [odb::dbInst_create $block $isolation_master clkbuf_late_$late_buffers]
    set from [odb::dbNet_create $block clknet_late_$late_buffers]
    $from setSigType CLOCK
    [$isolation findITerm A] connect $best
    [$isolation findITerm Y] connect $from
    $isolation setLocation {*}[[net_driver $best] getLocation]
    $isolation setPlacementStatus PLACED
    incr late_buffers
    for {set stage 0} {$stage < $best_stages} {incr stage} {
      set buffer [odb::dbInst_create $block $stage_master clkbuf_late_$late_buffers]
      set next [odb::dbNet_create $block clknet_late_$late_buffers]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $next
      $buffer setLocation $leaf_x $leaf_y
      $buffer setPlacementStatus PLACED
      set from $next
      incr late_buffers
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $from
    dict incr tap_use [$best getName]
    incr moved_leaves
    puts [format "clock: leaf %s (%.1f ps) moved to %s behind %d buffers, about %.1f ps" \
      [$net getName] $mean [$best getName] [expr {$best_stages + 1}] $best_estimate]
  }
  if {$late_buffers > 0} { detailed_placement }
  estimate_parasitics -placement
  lassign [register_means] gated_mean ungated_mean
  set latest 0.0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "clock: %d late leaves moved (%d buffers), gated mean %.1f ps, ungated %.1f ps, latest register %.1f ps" \
    $moved_leaves $late_buffers $gated_mean $ungated_mean $latest]

  # FAR SINKS
  # A register hung straight on a branch net far from its buffer: on run M's placement one flit
  # input register sat on the fifth-level net, 106 um from its buffer, with 117 ps of clock slew
  # (limit 60 ps). Each ungated register whose clock pin has more than 40 ps of slew, or comes more
  # than 30 ps after the clock's mean, moves to the nearest leaf of the ungated registers' tree
  # within 20 um whose registers stand within 25 ps of that mean; with no such leaf, a BUFx4 beside
  # the register drives its clock pin from the same net.
  set ungated_leaves {}
  foreach net [tree_nets $ungated_root] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
    if {$count == 0 || abs($sum / $count - $clock_mean) > 25.0 || $count >= 30} continue
    lassign [$driver getLocation] x y
    lappend ungated_leaves [list $net $x $y]
  }
  set far_moved 0
  set far_buffers 0
  foreach net [tree_nets $ungated_root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set pin [get_pins [$inst getName]/CLK]
      set slew [get_property $pin slew_max]
      set arrival [get_property $pin arrival_max_rise]
      if {$slew <= 40.0 && $arrival <= $clock_mean + 30.0} continue
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $ungated_leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        if {$leaf_net eq $net} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= 20000 && ($best eq "" || $distance < $best_distance)} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        # No leaf near: a BUFx4 beside the register, on the same net, drives its clock pin.
        set repeater [odb::dbInst_create $block $isolation_master clkbuf_far_$far_buffers]
        set repeater_net [odb::dbNet_create $block clknet_far_${far_buffers}_[$net getName]]
        $repeater_net setSigType CLOCK
        $iterm disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        $iterm connect $repeater_net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        incr far_buffers
        puts [format "clock: %s (slew %.1f ps, %.1f ps) has no leaf within 20 um, a buffer beside it" [$inst getName] $slew $arrival]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr far_moved
      puts [format "clock: %s (slew %.1f ps, %.1f ps) moved to %s, %.1f um away" [$inst getName] $slew $arrival \
        [$best getName] [expr {$best_distance / 1000.0}]]
    }
  }
  if {$far_buffers > 0} { detailed_placement }
  estimate_parasitics -placement

  # SLOW LEAVES
  # A leaf net whose clock pins see more than 40 ps of slew at SS on estimated wires is split
  # (flow/lib/clock_leaves.tcl). On run M's placement a leaf of the replay buffer's flit stage
  # (15 registers) had 90 ps, and still 62 ps once split with its buffer left in place.
  set split_count [split_slow_clock_leaves 40.0 clkbuf_split clknet_split placement 3]
  estimate_parasitics -placement
  set latest 0.0
  set worst_slew 0.0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lassign [register_means] gated_mean ungated_mean
  puts [format "clock: %d far registers moved (%d buffers), %d leaves split, gated mean %.1f ps, ungated %.1f ps, latest register %.1f ps, worst clock slew %.1f ps" \
    $far_moved $far_buffers $split_count $gated_mean $ungated_mean $latest $worst_slew]

  # Hung on a leaf's net with a long wire, an SRAM clock pin (25 fF) arrived 85 ps after that leaf's
  # registers, with a slew near 200 ps, and the SRAM's 50 ps hold then took five to seven hold
  # buffers on each of its inputs (9,510 hold buffers in all, the most crowded places of the detailed
  # route). Each SRAM now gets a buffer of its own beside its clock pin, driven from the tree net,
  # on the way up from the nearest leaf, whose buffer arrives early enough for the SRAM to be clocked
  # with the median register of its clock.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # From the tap's buffer to the SRAM pin, wire and buffer took 59 to 103 ps at SS (run L, first
  # clock stage), not the 25 ps first allowed: the SRAMs came 30 to 70 ps after the registers and
  # the func pass put in 5,900 hold buffers, most of them on SRAM inputs.
  set sram_buffer_delay 75.0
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

  # AHB CLOCK INSERTION
  # In shift mode both clocks come from one tester clock. The AHB tree is shallow, and clk_ahb
  # reached the AHB bridge 260 ps before clk_core reached the register file, so every shift-mode
  # crossing from u_held_address into u_request missed hold by up to 203 ps (run K). A chain of
  # buffers at the AHB root brings the AHB registers' median arrival to that of the core registers
  # in u_regs. Functional timing is untouched: the two clocks are asynchronous there, and the AHB
  # port budgets count from the AHB registers' mean arrival.
  set core_regs_pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match u_regs.* [get_full_name $pin]]} { lappend core_regs_pins $pin }
  }
  set ahb_pins [all_registers -clock clk_ahb -edge_triggered -clock_pins]
  if {[llength $core_regs_pins] == 0 || [llength $ahb_pins] == 0} {
    error "clock: no clk_core register in u_regs or no clk_ahb register"
  }
  set ahb_net [[$block findBTerm clk_ahb] getNet]
  set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set chain_loads [$ahb_net getITerms]
  lassign [[[lindex $chain_loads 0] getInst] getLocation] chain_x chain_y
  set chain_length 0
  set target [median_arrival $core_regs_pins]
  set arrival [median_arrival $ahb_pins]
  puts [format "clock: clk_ahb registers' median %.1f ps, clk_core registers of u_regs %.1f ps" $arrival $target]

  # One buffer first to measure a stage, then the rest at once, then one more if still short.
  set stages 1
  while {$stages > 0 && $chain_length < 40} {
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $chain_master clkbuf_ahb_delay_$chain_length]
      set next [odb::dbNet_create $block clknet_ahb_delay_$chain_length]
      $next setSigType CLOCK
      foreach iterm $chain_loads { $iterm disconnect; $iterm connect $next }
      [$buffer findITerm A] connect $ahb_net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $chain_x $chain_y
      $buffer setPlacementStatus PLACED
      set chain_loads [list [$buffer findITerm A]]
      incr chain_length
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [median_arrival $ahb_pins]
    set stage_delay [expr {max(5.0, ($arrival - $before) / $stages)}]
    set stages [expr {int(($target - $arrival) / $stage_delay + 0.5)}]
    puts [format "clock: %d buffers at the clk_ahb root, median %.1f ps, %.1f ps a stage" $chain_length $arrival $stage_delay]
  }
  puts [format "clock: %d buffers at the clk_ahb root, clk_ahb registers' median now %.1f ps" $chain_length $arrival]
  detailed_placement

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
  write_db $build_dir/4_1_cts_tree.odb
} elseif {$pass eq "func"} {
  # The repairs run in a session of their own: after the tree pass's edits through the database
  # (SRAM buffers, the AHB chain, the scan stitch), repair_design crashed in the same session on a
  # pin of a removed cell (run M).
  set ::clock_tree_built 1
  open_stage $build_dir/4_1_cts_tree.odb {SS FF}
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # SCAN ENABLE
  # Repair leaves a net under case analysis alone, and the tree moved the clock gates whose SE pins
  # hang on the scan_en tree (377 ps of slew at FF, run K). The case analysis is lifted for this
  # step only, as in placement.
  set held [hold_clock_tree]
  # Buffer chains from synthesis on the failing paths go before repair (buffer_trees.tcl): on
  # run M's placement with this tree, setup repair ended at -68.1 ps and -258.2 ps in all with
  # them taken out, against -168.9 ps and -7,706.9 ps (runs/clock_tree.rst, trial G).
  remove_failing_buffer_chains 0.0 3 150
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # REPAIR
  # SETUP_REPAIR_TNS=0 limits setup repair to the worst paths. An RTL that misses the clock by
  # hundreds of picoseconds needs that: on such a design a repair of every failing endpoint ran
  # for over half an hour without finishing a pass. Hold is always repaired in full.
  repair_timing -setup -repair_tns $setup_repair_tns -max_passes 4 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  release_clock_tree $held
  lassign [register_means] gated_mean ungated_mean
  puts [format "clock: after repair, gated mean %.1f ps, ungated %.1f ps" $gated_mean $ungated_mean]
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
  set held [hold_clock_tree]
  repair_timing -hold -hold_margin $hold_margin
  release_clock_tree $held
  detailed_placement
  global_connect
  check_placement

  estimate_parasitics -placement
  report_stage 4_3_cts_shift
  write_db $build_dir/4_cts.odb
}
