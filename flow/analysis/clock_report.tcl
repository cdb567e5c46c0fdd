source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl

# SETTINGS
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "clock_report: CLOCK_REPORT_CORNER must be SS, TT or FF, not '$corner'" }
set mode [expr {[info exists ::env(CLOCK_REPORT_MODE)] ? $::env(CLOCK_REPORT_MODE) : "func"}]
if {$mode ni {func shift}} { error "clock_report: CLOCK_REPORT_MODE must be func or shift, not '$mode'" }
set db [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set report [expr {[info exists ::env(CLOCK_REPORT_OUT)] ? $::env(CLOCK_REPORT_OUT) : "$build_dir/reports/clock_${mode}_$corner.txt"}]
foreach path [concat $db $spef] {
  if {![file exists $path]} { error "clock_report: $path is missing" }
}

# DATABASE, ONE CORNER, ONE MODE
read_db $db
read_kit_libs $corner
set ::clock_tree_built 1
set sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} elseif {[info exists ::env(CLOCK_REPORT_GLOBAL_ROUTE)] && $::env(CLOCK_REPORT_GLOBAL_ROUTE) eq "1"} {
  # A clock-stage database routed globally here with the route stage's layers and adjustments
  # (flow/lse_slice/route.tcl), without repair, to judge the tree on global-route wires.
  set_kit_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route
  estimate_parasitics -global_routing
  set parasitics "estimated from a global route without repair"
} else {
  set_kit_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {[llength $clocks] == 0} { error "clock_report: $db with $sdc has no clock" }

# Minimum, median, mean and maximum of a list of arrivals.
proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  return [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# First level of the hierarchy
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# SINK ARRIVALS
# Late rise arrival at every register and SRAM clock pin, OCV derate included. The netlist's flops
# are all rising-edge SDFH cells, and the lockup latch closes on the rising edge.
set sink_pins [dict create]
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [$inst getName]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_report: [get_full_name $pin] of $clock has no arrival ($arrival)"
    }
    dict set sink_pins $name [dict create clock $clock pin [[$iterm getMTerm] getName] arrival $arrival \
      slew [get_property $pin slew_max] sram [[$inst getMaster] isBlock]]
  }
}

# TREE WALK
# Each clock port's net is followed through every driving cell to the sinks. A clock gate starts a
# subtree of its own, named after the gate; the rest of a clock is its ungated subtree. A sink's
# depth counts the cells between the port and its clock pin, gates included.
set block [ord::get_db_block]
set subtrees [dict create]
set other_loads {}
foreach clock $clocks {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] == 0} { error "clock_report: $clock has no source port in $db" }
  set port [get_full_name [lindex $sources 0]]
  set root "$clock ungated"
  dict set subtrees $root [dict create clock $clock gate "" parent "" depth 0]
  set queue [list [list [[$block findBTerm $port] getNet] 0 $root]]
  set visited [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth subtree
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $sink_pins $name] && [dict get $sink_pins $name pin] eq [[$iterm getMTerm] getName]} {
        dict set sink_pins $name subtree $subtree
        dict set sink_pins $name depth [expr {$depth + 1}]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set subtrees $name [dict create clock $clock gate $master parent $subtree depth [expr {$depth + 1}]]
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] $name]
      } elseif {[regexp {^(ICG|SDF|DFF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
        lappend other_loads "$name/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[dict exists $visited [[$output getNet] getName]]} continue
          dict set visited [[$output getNet] getName] 1
          lappend queue [list [$output getNet] [expr {$depth + 1}] $subtree]
        }
      }
    }
  }
}
dict for {name sink} $sink_pins {
  if {![dict exists $sink subtree]} { error "clock_report: clock pin of $name is not reached from its clock port" }
}

# CLOCK-GATE PIN ARRIVALS
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *]] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {![dict exists $subtrees $name]} continue
  dict set subtrees $name arrival [get_property $pin arrival_max_rise]
}
dict for {name info} $subtrees {
  if {[dict get $info gate] ne "" && ![dict exists $info arrival]} { error "clock_report: clock gate $name has no CLK arrival" }
}

# REPORT
# The report is written under a temporary name and renamed at the end, so a run that stops on an
# error leaves no report behind.
file mkdir [file dirname $report]
file delete $report
set out [open $report.partial w]
puts $out "clock_report: $db, corner $corner, mode $mode, parasitics $parasitics"
puts $out "Arrivals are late rise arrivals at the clock pin in ps, with the SDC's derates."

# SINKS PER CLOCK
puts $out "\nSINKS PER CLOCK"
puts $out [format "%-9s %-9s %6s %7s %7s %7s %7s %6s %8s  %s" clock kind sinks min median mean max span slew_max latest]
foreach clock $clocks {
  foreach kind {registers srams} {
    set arrivals {}
    set latest ""
    set slew_max 0.0
    dict for {name sink} $sink_pins {
      if {[dict get $sink clock] ne $clock || [dict get $sink sram] != ($kind eq "srams")} continue
      lappend arrivals [dict get $sink arrival]
      if {$latest eq "" || [dict get $sink arrival] > [dict get $sink_pins $latest arrival]} { set latest $name }
      set slew_max [expr {max($slew_max, [dict get $sink slew])}]
    }
    if {[llength $arrivals] == 0} {
      if {$kind eq "srams"} continue
      error "clock_report: $clock has no register clock pin"
    }
    lassign [spread $arrivals] low median mean high
    dict set clock_mean $clock $kind $mean
    puts $out [format "%-9s %-9s %6d %7.1f %7.1f %7.1f %7.1f %6.1f %8.1f  %s" $clock $kind [llength $arrivals] \
      $low $median $mean $high [expr {$high - $low}] $slew_max [string map {\\ ""} $latest]]
  }
}
if {![dict exists $clock_mean clk_core srams]} { error "clock_report: no SRAM clock pin on clk_core" }

# DEPTH OF THE TREE
puts $out "\nDEPTH (cells from port to register clock pin)"
puts $out [format "%-9s %5s %6s %7s %7s %7s" clock depth sinks min mean max]
foreach clock $clocks {
  set by_depth [dict create]
  dict for {name sink} $sink_pins {
    if {[dict get $sink clock] ne $clock || [dict get $sink sram]} continue
    dict lappend by_depth [dict get $sink depth] [dict get $sink arrival]
  }
  foreach depth [lsort -integer [dict keys $by_depth]] {
    lassign [spread [dict get $by_depth $depth]] low median mean high
    puts $out [format "%-9s %5d %6d %7.1f %7.1f %7.1f" $clock $depth [llength [dict get $by_depth $depth]] $low $mean $high]
  }
}

# SRAM CLOCK PINS
puts $out "\nSRAM CLOCK PINS (deviation from the clock's register mean)"
puts $out [format "%-48s %-9s %5s %7s %7s  %s" sram clock depth arrival offset driver]
dict for {name sink} $sink_pins {
  if {![dict get $sink sram]} continue
  set clock [dict get $sink clock]
  set driver ""
  foreach iterm [[[[$block findInst $name] findITerm [dict get $sink pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  puts $out [format "%-48s %-9s %5d %7.1f %7.1f  %s" [string map {\\ ""} $name] $clock [dict get $sink depth] \
    [dict get $sink arrival] [expr {[dict get $sink arrival] - [dict get $clock_mean $clock registers]}] $driver]
}

# SUBTREES
# A subtree's reach is its sinks' largest distance from its clock's register mean; the subtrees
# that reach furthest set the clock's span.
set subtree_sinks [dict create]
dict for {name sink} $sink_pins {
  if {[dict get $sink sram]} continue
  dict lappend subtree_sinks [dict get $sink subtree] [list [dict get $sink arrival] [dict get $sink depth]]
}
foreach clock $clocks {
  set rows {}
  set gate_arrivals {}
  set nested 0
  dict for {subtree info} $subtrees {
    if {[dict get $info clock] ne $clock} continue
    if {[dict get $info gate] ne ""} { lappend gate_arrivals [dict get $info arrival] }
    if {[dict get $info parent] ni [list "" "$clock ungated"]} { incr nested }
    if {![dict exists $subtree_sinks $subtree]} continue
    set arrivals [lmap sink [dict get $subtree_sinks $subtree] {lindex $sink 0}]
    set depths [lmap sink [dict get $subtree_sinks $subtree] {lindex $sink 1}]
    lassign [spread $arrivals] low median mean high
    set center [dict get $clock_mean $clock registers]
    set reach [expr {max($high - $center, $center - $low)}]
    set gate_arrival [expr {[dict get $info gate] eq "" ? "-" : [format %.1f [dict get $info arrival]]}]
    lappend rows [list $reach [format "%-52s %7s %5d %6d %7.1f %7.1f %7.1f %6.1f %6.1f %3d-%-3d" \
      [string map {\\ ""} $subtree] $gate_arrival [dict get $info depth] [llength $arrivals] $low $mean $high \
      [expr {$high - $low}] $reach [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]]
  }
  if {[llength $rows] == 0} { error "clock_report: $clock has no subtree with registers" }
  puts $out "\nSUBTREES OF $clock ([llength $gate_arrivals] clock gates, $nested behind another gate,\
    [llength $rows] subtrees with registers, worst 20 by reach)"
  if {[llength $gate_arrivals] > 0} {
    lassign [spread $gate_arrivals] low median mean high
    puts $out [format "clock-gate CLK pins: min %.1f mean %.1f max %.1f" $low $mean $high]
  }
  puts $out [format "%-52s %7s %5s %6s %7s %7s %7s %6s %6s %7s" subtree gate_clk depth sinks min mean max span reach depths]
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    puts $out [lindex $row 1]
  }
}

# UNITS
puts $out "\nUNITS (register clock pins by first level of hierarchy)"
puts $out [format "%-9s %-22s %6s %6s %7s %7s %7s" clock unit sinks gated min mean max]
foreach clock $clocks {
  set by_unit [dict create]
  set gated_count [dict create]
  dict for {name sink} $sink_pins {
    if {[dict get $sink clock] ne $clock || [dict get $sink sram]} continue
    dict lappend by_unit [unit_of $name] [dict get $sink arrival]
    dict incr gated_count [unit_of $name] [expr {![string match "* ungated" [dict get $sink subtree]]}]
  }
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [spread [dict get $by_unit $unit]] low median mean high
    puts $out [format "%-9s %-22s %6d %6d %7.1f %7.1f %7.1f" $clock $unit [llength [dict get $by_unit $unit]] \
      [dict get $gated_count $unit] $low $mean $high]
  }
}

# PORT REGISTERS
# A port register takes D or SI from a data or scan input through combinational cells only, or drives
# an output that way. Clocks, resets and the scan enable are not data inputs. Offsets are taken from
# two references: the port registers' own mean, and the mean of all the clock's registers, from which
# the SDC counts the port budgets. The window is 5% of the clock's period.
set data_inputs [get_ports -filter "direction == input" {mac_* flit_* ahb_* scan_in*}]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
puts $out "\nPORT REGISTERS (D or SI from mac_*, flit_*, ahb_*, scan_in; or Q to any output)"
puts $out [format "%-9s %-12s %5s %7s %7s %7s %7s %6s %5s %5s %5s %5s %7s  %s" clock reference ports mean min max \
  largest window over early late gated ungated register]
foreach clock $clocks {
  set arrivals {}
  dict for {name sink} $sink_pins {
    if {[dict get $sink clock] eq $clock && [dict exists $port_registers $name] && ![dict get $sink sram]} {
      lappend arrivals [dict get $sink arrival]
    }
  }
  if {[llength $arrivals] == 0} { error "clock_report: $clock has no port register" }
  lassign [spread $arrivals] low median port_mean high
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  foreach reference {port clock} mean [list $port_mean [dict get $clock_mean $clock registers]] {
    set worst ""
    set worst_offset 0.0
    set early [dict create]
    set late [dict create]
    set outside [dict create gated 0 ungated 0]
    dict for {name sink} $sink_pins {
      if {[dict get $sink clock] ne $clock || ![dict exists $port_registers $name] || [dict get $sink sram]} continue
      set offset [expr {[dict get $sink arrival] - $mean}]
      if {abs($offset) > abs($worst_offset)} {
        set worst $name
        set worst_offset $offset
      }
      if {abs($offset) <= $window} continue
      set where "[unit_of $name] [string map {\\ ""} [dict get $sink subtree]]"
      dict incr outside [expr {[string match "* ungated" [dict get $sink subtree]] ? "ungated" : "gated"}]
      if {$offset < 0} { dict incr early $where } else { dict incr late $where }
    }
    dict set port_outside $clock $reference [list $early $late]
    puts $out [format "%-9s %-12s %5d %7.1f %7.1f %7.1f %+7.1f %6.1f %5d %5d %5d %5d %7d  %s" $clock "$reference mean" \
      [llength $arrivals] $mean $low $high $worst_offset $window \
      [expr {[dict get $outside gated] + [dict get $outside ungated]}] \
      [tcl::mathop::+ 0 {*}[dict values $early]] [tcl::mathop::+ 0 {*}[dict values $late]] \
      [dict get $outside gated] [dict get $outside ungated] [string map {\\ ""} $worst]]
  }
}
puts $out "Outside the window, by unit and subtree:"
foreach clock $clocks {
  foreach reference {port clock} {
    lassign [dict get $port_outside $clock $reference] early late
    foreach side {early late} {
      foreach {where count} [lsort -stride 2 -index 1 -integer -decreasing [set $side]] {
        puts $out [format "  %-9s %-5s mean %-5s %4d  %s" $clock $reference $side $count $where]
      }
    }
  }
}

# REGISTER FILE, BOTH CLOCKS
# In shift mode both clocks are driven in phase, so the offset between the register file's two
# groups of flops is skew on the chain and on the crossings from clk_ahb to clk_core.
puts $out "\nREGISTER FILE u_regs (mode $mode)"
puts $out [format "%-9s %-52s %6s %7s %7s %7s" clock subtree sinks min mean max]
foreach clock $clocks {
  set arrivals {}
  set by_subtree [dict create]
  dict for {name sink} $sink_pins {
    if {[dict get $sink clock] eq $clock && [unit_of $name] eq "u_regs" && ![dict get $sink sram]} {
      lappend arrivals [dict get $sink arrival]
      dict lappend by_subtree [dict get $sink subtree] [dict get $sink arrival]
    }
  }
  if {[llength $arrivals] == 0} { error "clock_report: no $clock register in u_regs" }
  lassign [spread $arrivals] low median mean high
  dict set register_file $clock $mean
  puts $out [format "%-9s %-52s %6d %7.1f %7.1f %7.1f" $clock "all" [llength $arrivals] $low $mean $high]
  set rows {}
  dict for {subtree values} $by_subtree {
    lassign [spread $values] low median mean high
    lappend rows [list $mean [format "%-9s %-52s %6d %7.1f %7.1f %7.1f" $clock [string map {\\ ""} $subtree] \
      [llength $values] $low $mean $high]]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] { puts $out [lindex $row 1] }
}
if {[dict exists $register_file clk_core] && [dict exists $register_file clk_ahb]} {
  puts $out [format "clk_core mean minus clk_ahb mean: %.1f" \
    [expr {[dict get $register_file clk_core] - [dict get $register_file clk_ahb]}]]
}
foreach name [dict keys $sink_pins scan_lockup*] {
  puts $out [format "%s (%s): arrival %.1f, slew %.1f, subtree %s" $name [dict get $sink_pins $name clock] \
    [dict get $sink_pins $name arrival] [dict get $sink_pins $name slew] [dict get $sink_pins $name subtree]]
}

if {[llength $other_loads] > 0} {
  puts $out "\nOTHER LOADS ON CLOCK NETS: [llength $other_loads], first [lrange $other_loads 0 4]"
}
close $out
file rename -force $report.partial $report
puts "clock_report: wrote $report"
