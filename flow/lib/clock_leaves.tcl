# SLOW CLOCK LEAVES
# A clock net driven by a buffer whose input pins see more than LIMIT ps of slew gets a second
# buffer of the same kind, driven from the same net, beside the half of its sinks that lie
# furthest from the first; that half moves to it, and the first buffer moves to the middle of the
# half it keeps. Up to ROUNDS rounds, each on parasitics estimated again (PARASITICS: placement or
# global_routing; on global-route wires one round, inside an incremental global route, since the
# new nets have no route until it ends). A split net keeps its clock's name at its end (PREFIX_NET_N_<net>), so that the
# ungated registers' nets still end in clk_core_regs. With LEAVES_ONLY, a net that drives only
# buffers (a trunk of the tree) is left alone. Returns the number of splits.
proc split_slow_clock_leaves {limit prefix_inst prefix_net parasitics rounds {leaves_only 0}} {
  set block [ord::get_db_block]
  set split_count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set round_splits 0
    estimate_parasitics -$parasitics
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      set loads {}
      set worst 0.0
      lassign [$driver getLocation] dx dy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
      }
      if {$worst <= $limit || [llength $loads] < 2} continue
      if {$leaves_only} {
        set sinks 0
        foreach load $loads {
          if {![regexp {^BUF} [[[[lindex $load 0] getInst] getMaster] getName]]} { incr sinks }
        }
        if {$sinks == 0} continue
      }
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      if {$input eq "NULL"} continue
      set loads [lsort -integer -index 1 $loads]
      set half [expr {[llength $loads] / 2}]
      set far [lrange $loads $half end]
      set near [lrange $loads 0 [expr {$half - 1}]]
      set clone [odb::dbInst_create $block [$driver getMaster] ${prefix_inst}_$split_count]
      set clone_net [odb::dbNet_create $block ${prefix_net}_${split_count}_[$net getName]]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $clone_net
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $clone_net
      }
      foreach {inst group} [list $clone $far $driver $near] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set sum_x [expr {$sum_x + [lindex $load 2]}]
          set sum_y [expr {$sum_y + [lindex $load 3]}]
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
      incr split_count
      incr round_splits
      puts [format "clock leaves: %s (%d sinks, %.1f ps of slew) split, %d sinks to %s" [$net getName] \
        [llength $loads] $worst [llength $far] [$clone getName]]
    }
    if {$round_splits == 0} break
    detailed_placement
  }
  if {$parasitics eq "placement"} { estimate_parasitics -placement }
  return $split_count
}
