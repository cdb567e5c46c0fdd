source flow/lse_slice/setup.tcl
source flow/lib/scan.tcl

set utilization_target 52.0
set utilization_tolerance 2.0
# A macro moves by less than one track (48 nm) to put its pins on the routing tracks.
set flush_tolerance 0.05

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  source $::env(CHECK_MUTATE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
# The specification measures utilization on the placed design. CHECK_UTILIZATION=0 reports it
# without judging it, for a later stage's database (repair buffers, and fill is left out).
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "0"} {
  puts [format "NOTE utilization: %.1f%% of the core, not judged on this database (the specification measures it on the placed design)" $utilization]
} else {
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.0f%% within %.0f points)" $utilization $utilization_target $utilization_tolerance]
}

# KEEP-OUT
set keep_x0 [expr {[$die xMax] - round($keep_out_size * $dbu)}]
set keep_y0 [expr {[$die yMax] - round($keep_out_size * $dbu)}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend intruders [$inst getName] }
}
result keep_out_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { set placement_blocked 1 }
}
result keep_out_placement $placement_blocked "hard placement blockage over the keep-out"

set missing {}
foreach layer {M1 M2 M3 M4 M5} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer &&
        [covers [$obstruction getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      set blocked 1
    }
  }
  if {!$blocked} { lappend missing $layer }
}
result keep_out_routing [expr {[llength $missing] == 0}] "routing blockages missing on: [expr {[llength $missing] ? $missing : {none}}]"

# PINS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}

proc pin_edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set expected_edges {
  mac_* west clk_core west rst_core_n west scan_* west
  flit_* east tag_retire_* east
  ahb_* north clk_ahb north rst_ahb_n north
}
set misplaced {}
set mac_low [$die yMax]
set scan_high [$die yMin]
set east_high [$die yMin]
set north_right [$die xMin]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $box]
  set want ""
  foreach {pattern side} $expected_edges {
    if {[string match $pattern $name]} { set want $side; break }
  }
  if {$edge ne $want} { lappend misplaced "$name:$edge" }
  if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend misplaced "$name:keep-out" }
  if {[string match mac_* $name]} { set mac_low [expr {min($mac_low, [$box yMin])}] }
  if {[string match scan_* $name]} { set scan_high [expr {max($scan_high, [$box yMax])}] }
  if {$want eq "east"} { set east_high [expr {max($east_high, [$box yMax])}] }
  if {$want eq "north"} { set north_right [expr {max($north_right, [$box xMax])}] }
}
result pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] pins without a shape [lrange $unplaced 0 4]"
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"
result pin_order_west [expr {$scan_high < $mac_low}] \
  [format "scan pins end at %.2f, MAC pins start at %.2f" [um $scan_high] [um $mac_low]]
result pin_clear_east [expr {$east_high <= $keep_y0}] [format "east pins end at %.2f, keep-out starts at %.2f" [um $east_high] [um $keep_y0]]
result pin_clear_north [expr {$north_right <= $keep_x0}] [format "north pins end at %.2f, keep-out starts at %.2f" [um $north_right] [um $keep_x0]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [$tech getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  result "macro_orientation $name" [expr {$orient in {R0 MY}}] "$orient"

  set problems {}
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  if {![covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend problems "outside the core" }
  foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                              south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    set gap [um $distance]
    if {$gap > $flush_tolerance && $gap < $macro_edge_clearance} { lappend problems [format "%.2f um from the %s edge" $gap $edge] }
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  result "macro_position $name" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems ", "] : "flush or clear of every core edge"}]

  # The cells on the macro's signal nets must lie on its pin side: west for R0, east for MY.
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      lassign [inst_center $inst] cx cy
      set sum [expr {$sum + $cx}]
      incr count
    }
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$count == 0} {
    result "macro_pin_side $name" 0 "no placed cell on its signal nets"
  } else {
    set mean [expr {$sum / $count}]
    set side [expr {$mean < $center ? "west" : "east"}]
    set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
    result "macro_pin_side $name" [expr {$side eq $pin_side}] \
      [format "pins face %s, its %d cells lie %s (mean x %.1f, macro centre %.1f)" $pin_side $count $side [um $mean] [um $center]]
  }
}

# ROUTING LAYERS
proc top_of {range} {
  return [lindex [split $range -] end]
}
result signal_layers [expr {[top_of $signal_layers] eq "M7" && [top_of $clock_layers] eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  set pin_layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  result "power_layers $net_name" [expr {"M8" in $layers && "M9" in $layers && $pin_layers eq "M9"}] \
    "straps on [expr {[llength $layers] ? $layers : {nothing}}], pins on [expr {[llength $pin_layers] ? $pin_layers : {nothing}}]"
}

# SCAN CHAINS
# Follow each chain from its scan_in port through buffers, scan flops and lockup latches.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer_like $inst] && [$iterm isInputSignal]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend found {*}[scan_loads [$term getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

set lengths {}
set chained 0
set chain_problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops 0
  set previous ""
  set latch_seen 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain forks or stops after $flops flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set latch_seen 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [flop_clock $previous] ne [flop_clock $object] && !$latch_seen} {
      lappend chain_problems "chain $chain passes from [flop_clock $previous] to [flop_clock $object] without a lockup latch"
    }
    set latch_seen 0
    incr flops
    incr chained
    set previous $object
    set net [[$object findITerm QN] getNet]
    if {$flops > 100000} break
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends at '$end'"
  }
  if {$previous ne "" && [is_first_sync_stage $previous]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $flops
}
set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr total }
}
set nonscan 0
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} { incr nonscan }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] "; "] : "$scan_chains chains from scan_in to scan_out"}]
result scan_balance [expr {$spread <= 1 && [tcl::mathfunc::min {*}$lengths] > 0}] "lengths $lengths"
result scan_coverage [expr {$chained == $total && $nonscan == 0}] "$chained of $total scan flops in chains, $nonscan flops without scan"

puts "floorplan_check: $failures failed"
exit [expr {$failures ? 1 : 0}]
