source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl

# ECO ON THE ROUTED DATABASE
# Misses left after routing are repaired with listed cells on parasitics extracted from the routed
# wires; only new, resized and moved cells are legalised, and only their nets are routed again.
# With nothing to repair the database passes through unchanged. One OpenSTA session holds one
# mode's SDC, and a database is never written from a session that ran the extractor: extraction
# reorders each net's wire and drops the router's patches (run K: 170,932 patches in 5_route.odb,
# none after extract_parasitics; the bare via stacks then broke V1.M2.EN.2). The passes, each a
# process of its own:
#   ECO_MODE=extract  5_route.odb -> eco/5_route.spef
#   ECO_MODE=func     5_route.odb -> 5_eco_func.odb: slew and capacitance, setup and hold; the
#                     changed nets lose their wires
#   ECO_MODE=shift    5_eco_func.odb -> 5_eco_placed.odb: hold in shift mode (scan chains, and the
#                     crossings from clk_ahb to clk_core, which only shift mode times for hold)
#   eco_route.py      5_eco_placed.odb -> 5_eco_first.odb: the detailed router routes the nets
#                     without wires, every other net held as fixed shapes
#   ECO_MODE=extract_first  5_eco_first.odb -> eco/5_eco_first.spef and the report 5_5_eco_first
#   ECO_MODE=hold_func   5_eco_first.odb -> 5_eco_hold_func.odb: threshold-voltage swaps for setup
#                     and hold repair on the first pass's routed wires
#   ECO_MODE=hold_shift  5_eco_hold_func.odb -> 5_eco_hold_placed.odb: hold in shift mode, the same
#   eco_route.py      5_eco_hold_placed.odb -> 5_eco.odb
#   ECO_MODE=report   5_eco.odb -> eco/5_eco.spef and the functional report 5_5_eco
#   ECO_MODE=report_shift  the shift-mode report 5_5_eco_shift on the same parasitics
# The second repair is there because a pass times the nets that it changed on the parasitics of
# their old wires. On the clean build of 59bacd5, repair_design split the 27 fF net of
# u_sequence.g_582; the pass still saw its 131 ps slew, and with it 34 ps of hold on
# u_sequence.u_rx_window.u_ram/wd_in[87] at FF, where the routed split gave 21.8 ps of slew and
# -6.0 ps of hold, which sign-off found. The second repair sees the routed wires of every change.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : ""}]
switch $mode {
  extract { lassign [list 5_route "" $sdc_func] input output sdc }
  func { lassign [list 5_route 5_eco_func $sdc_func] input output sdc }
  shift { lassign [list 5_eco_func 5_eco_placed $sdc_shift] input output sdc }
  extract_first { lassign [list 5_eco_first "" $sdc_func] input output sdc }
  hold_func { lassign [list 5_eco_first 5_eco_hold_func $sdc_func] input output sdc }
  hold_shift { lassign [list 5_eco_hold_func 5_eco_hold_placed $sdc_shift] input output sdc }
  report { lassign [list 5_eco "" $sdc_func] input output sdc }
  report_shift { lassign [list 5_eco "" $sdc_shift] input output sdc }
  default { error "eco: ECO_MODE must be extract, func, shift, extract_first, hold_func, hold_shift, report or report_shift, not '$mode'" }
}
set repair [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0")}]

set ::clock_tree_built 1
# Margins on extracted parasitics. On run N the pass's own hold figure equalled sign-off's (-2.1 ps
# at FF), so a hold margin of 3 ps is enough; the 10 ps used before put 173 buffers on endpoints
# that already met, and with them most of the detailed router's 3,938 first-pass markers.
set hold_margin 3
set setup_margin 2
open_stage $build_dir/$input.odb {SS FF} deferred
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set_thread_count $::env(FLOW_THREADS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/eco

# The SDC is read only after the routed parasitics. Its port budgets count from the register
# nearest the clock's mean arrival when it is read: read before them, on the clean build of
# d9f8757, it took another register than sign-off, and the hold of scan_in[2] came out at +18.0 ps
# here and at -10.4 ps at SS in sign-off (-10.8 ps here with the SDC read after the parasitics).
proc read_parasitics {spef} {
  global sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# EXTRACTION AND REPORTS: sessions that write no database.
switch $mode {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/$input.spef
    read_parasitics $build_dir/eco/$input.spef
    report_stage 5_4_eco_before
    report_clock_pin_slew 5_4_eco_before
    exit 0
  }
  extract_first {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/5_eco_first.spef
    read_parasitics $build_dir/eco/5_eco_first.spef
    report_stage 5_5_eco_first
    exit 0
  }
  report {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/5_eco.spef
    read_parasitics $build_dir/eco/5_eco.spef
    report_stage 5_5_eco
    report_clock_pin_slew 5_5_eco
    exit 0
  }
  report_shift {
    read_parasitics $build_dir/eco/5_eco.spef
    report_stage 5_5_eco_shift
    exit 0
  }
}

# REPAIR PASSES
# The routed wires' parasitics, extracted from 5_route.odb for the first repair and from
# 5_eco_first.odb for the second; nets that a pass adds have none.
if {$mode in {func shift}} {
  read_parasitics $build_dir/eco/5_route.spef
} else {
  read_parasitics $build_dir/eco/5_eco_first.spef
}

if {!$repair} {
  puts "eco: ECO_REPAIR=0, no repair"
  write_db $build_dir/$output.odb
  exit 0
}

# Every instance as it stands: master and location.
proc instance_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Every net as it stands: its instance pins. Buffer removal, gate cloning and pin swaps move pins
# between nets without adding or resizing a cell, so each net whose pins changed is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [instance_states $block]
set pins_before [net_pins $block]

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
    error "eco: [lindex $counts 0] gated and [lindex $counts 1] ungated clk_core registers"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# The clk_core registers on paths from and to the data and scan ports, by their clock pins.
proc port_register_clock_pins {} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_ahb rst_core_n rst_ahb_n scan_en}} { lappend ports $port }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} { dict set names [get_full_name [$pin instance]] 1 }
  }
  set found {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} { lappend found $pin }
  }
  return $found
}

# Pins over their slew limit on the parasitics of this session, at the slow and the fast corner.
proc slew_violators {} {
  global build_dir
  set pins [dict create]
  foreach corner {ss ff} {
    set path $build_dir/eco/slew_$corner.rpt
    sta::redirect_file_begin $path
    report_check_types -max_slew -violators -corner $corner
    sta::redirect_file_end
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin]} {
        dict set pins $pin 1
        incr found
      }
    }
    if {$found != [regexp -all {\(VIOLATED\)} $text]} {
      error "eco: $path has [regexp -all {\(VIOLATED\)} $text] violations, $found read"
    }
  }
  return [dict keys $pins]
}

# SLEW MISSES LEFT BY REPAIR_DESIGN
# On run N's third ECO, repair_design left 38 pins over the limit on the extracted wires, the same
# pins that sign-off then found: 8 output-port buffers (BUFx2, up to 339.7 ps at SS into the port's
# 10 fF) and 30 scan-enable pins on one BUFx24 leaf of the scan_en tree (72 loads, up to 341.9 ps at
# FF), while its own summary counted them repaired. Here the buffer that drives a port gives way to
# one of twice its drive or more (stronger_buffer), and the input pins over the limit on any other
# net get a BUFx12f of their own at their centroid. On that layout's extracted wires this left no
# pin over the limit (output512
# 339.7 -> 170.2 ps at SS). Only nets that repair_design left as they were are taken: the nets that
# it changed keep the parasitics of their old wires here, so their figures are not the routed ones
# (a first run took such nets too, and split an output pin from its own net).
# The buffer that takes over a port net whose driver misses the slew limit: the first one on the
# ladder with at least twice the drive of the present master, of the same threshold voltage, and
# on the cell list. BUFx2 gives BUFx4f, as on run N's third ECO. The release build of ec974d9
# stopped here on a BUFx3 that repair_design had already put on a port net (output401), when only
# a BUFx2 was taken; with no stronger buffer on the list the pass still stops.
proc stronger_buffer {master} {
  global cell_dir
  set ladder {2 BUFx2 3 BUFx3 4 BUFx4f 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f 12 BUFx12 16 BUFx16f 24 BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> family flavour]} {
    error "eco: slew miss on a port net driven by $master, which is not a buffer of the kit"
  }
  set drive 0
  foreach {strength name} $ladder {
    if {$name eq $family} { set drive $strength }
  }
  if {$drive == 0} { error "eco: $master is not on the buffer ladder" }
  set dont_use [read_list $cell_dir/dont_use.txt]
  foreach {strength name} $ladder {
    set candidate ${name}_$flavour
    if {$strength >= 2 * $drive && [lsearch -exact $dont_use $candidate] < 0
        && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "eco: slew miss on a port net driven by $master, and no buffer on the list drives twice as strongly"
}

proc repair_slew_left {pins_before_repair} {
  set pins_now [net_pins [ord::get_db_block]]
  set drivers [dict create]
  set skipped 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $pins_before_repair $net_name] || [dict get $pins_before_repair $net_name] ne [dict get $pins_now $net_name]} {
      incr skipped
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "eco: slew miss at $name, whose net has [llength $driver] drivers" }
    set ported [expr {[llength [get_ports -quiet -of_objects $net]] > 0}]
    if {!$ported && [get_property $pin direction] ne "input"} continue
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
  }
  puts "eco: slew: [dict size $drivers] drivers with pins over the limit on nets that repair_design left, $skipped pins on nets that it changed"
  set split 0
  dict for {inst names} $drivers {
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      set stronger [stronger_buffer $master]
      replace_cell $cell $stronger
      puts "eco: slew: $inst $master -> $stronger"
    } else {
      set xs 0.0
      set ys 0.0
      foreach name $names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set count [llength $names]
      set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
      set location [list [expr {$xs / $count / 1000.0}] [expr {$ys / $count / 1000.0}]]
      incr split
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_full_name $net] -load_pins [get_pins $names] \
        -location $location -buffer_name eco_slew_split$split -net_name eco_slew_net$split
      puts "eco: slew: $count of $loads loads of $inst ($master) moved to a BUFx12f at $location um"
    }
  }
}

global_route -start_incremental
if {$mode eq "func"} {
  # CLOCK BALANCE ON THE ROUTED TREE
  # The clock stage balances the ungated registers against the gated ones on estimated wires.
  # Routed, the ungated tree came out later (run K: 46 ps at SS), so on the extracted parasitics
  # the delay buffers in front of clk_core_regs that the difference holds are taken out, from the
  # tree's end.
  set root [$block findNet clk_core_regs]
  if {$root eq "NULL"} { error "eco: no net clk_core_regs" }
  lassign [register_means] gated_mean ungated_mean
  set chain {}
  set net [input_net [net_driver $root]]
  while {$net ne "NULL" && [net_driver $net] ne "" && [string match delaybuf_* [[net_driver $net] getName]]} {
    lappend chain [net_driver $net]
    set net [input_net [net_driver $net]]
  }
  set stage_delay 0.0
  if {[llength $chain] > 1} {
    set first [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
    set last [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
    set stage_delay [expr {($last - $first) / ([llength $chain] - 1)}]
  }
  set out 0
  if {$stage_delay > 0} {
    set out [expr {min([llength $chain], int(($ungated_mean - $gated_mean) / $stage_delay + 0.5))}]
  }
  puts [format "eco: clk_core gated mean %.1f ps, ungated %.1f ps, %d delay buffers of %.1f ps, %d taken out" \
    $gated_mean $ungated_mean [llength $chain] $stage_delay $out]
  foreach delay_buffer [lrange $chain 0 [expr {$out - 1}]] {
    set output [[$delay_buffer findITerm Y] getNet]
    set input [input_net $delay_buffer]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $output
  }

  # PORT REGISTERS ON THE ROUTED TREE
  # The clock stage puts late leaves behind BUFx2 stages (clkbuf_late_*) by estimated wire. On the
  # clean build of d9f8757 the routed tree brought a leaf of flit_rx_data registers 53.5 ps after
  # the port registers' mean at SS, over the 50 ps that sign-off allows. A leaf whose port
  # registers come more than 40 ps after that mean loses as many of its BUFx2 stages as the excess
  # holds, each reckoned at the stage's own delay here.
  set port_pins [port_register_clock_pins]
  set sum 0.0
  foreach pin $port_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  set port_mean [expr {[llength $port_pins] ? $sum / [llength $port_pins] : 0.0}]
  set late_leaves [dict create]
  set late_pins [dict create]
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $port_mean + 40.0} continue
    set leaf [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$leaf eq ""} continue
    if {![dict exists $late_leaves [$leaf getName]] || [dict get $late_leaves [$leaf getName]] < $arrival} {
      dict set late_leaves [$leaf getName] $arrival
    }
    dict lappend late_pins [$leaf getName] $pin
  }
  set stages_out 0
  set lifted 0
  dict for {name arrival} $late_leaves {
    set excess [expr {$arrival - $port_mean - 35.0}]
    set net [input_net [$block findInst $name]]
    while {$excess > 0 && $net ne "NULL"} {
      set stage [net_driver $net]
      if {$stage eq "" || ![string match clkbuf_late_* [$stage getName]] || [[$stage getMaster] getName] ne "BUFx2_ASAP7_75t_L"} break
      set input [input_net $stage]
      set delay [expr {[get_property [get_pins [$stage getName]/Y] arrival_max_rise] - [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      set net $input
      set excess [expr {$excess - $delay}]
      incr stages_out
    }
    # With no BUFx2 stage left, the late port registers themselves go up one level, onto the net
    # that feeds their leaf buffer. On the clean build of 59bacd5 the leaf of the gated clock of
    # u_deframer.g_buffer[26] brought the chain end g_buffer[26].stored[44] 57.7 ps after the mean
    # here, and sign-off read 49.4 ps against its 50 ps.
    set leaf [$block findInst $name]
    set parent [input_net $leaf]
    if {$excess > 0 && $parent ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
      foreach pin [dict get $late_pins $name] {
        set iterm [sta::sta_to_db_pin $pin]
        set late [expr {[get_property $pin arrival_max_rise] - $port_mean}]
        $iterm disconnect
        $iterm connect $parent
        incr lifted
        puts [format "eco: port register %s, %.1f ps after the mean, moved from the leaf of %s onto %s" \
          [[$iterm getInst] getName] $late $name [$parent getName]]
      }
    } elseif {$excess > 0} {
      puts [format "eco: port registers of %s at %.1f ps, %.1f ps after their mean, with no BUFx2 stage left to take out" \
        $name $arrival [expr {$arrival - $port_mean}]]
    }
  }
  puts [format "eco: %d clk_core port registers, mean %.1f ps at SS; %d leaves over 40 ps after it, %d BUFx2 stages taken out, %d registers moved up a level" \
    [llength $port_pins] $port_mean [dict size $late_leaves] $stages_out $lifted]

  # The scan_en tree is repaired too, with its case analysis lifted for the step. The clock tree's
  # buffers are held, so that repair leaves the balance just set.
  set held [hold_clock_tree]
  unset_case_analysis [get_ports scan_en]
  set pins_before_repair [net_pins $block]
  repair_design -slew_margin 5 -cap_margin 5
  repair_slew_left $pins_before_repair
  set_case_analysis 0 [get_ports scan_en]
  # Threshold-voltage swaps first: the kit's LVT, RVT and SLVT cells share their layout, so a swap
  # needs no legalisation and no new wire (run N: 26 swaps took setup from -31.8 to -22.1 ps and
  # left one endpoint). The other moves then work on what is left, with up to 20 passes and the
  # last-gasp moves: on the clean build of 1e4ba58 four passes stopped at -16.3 ps on
  # u_replay.u_read_tags.bank_hit[5]_reg/D (the broadcast of u_deframer.response_check_tag[2]),
  # and this setting reached +2.9 ps on the same database in 13 iterations.
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin $hold_margin
  release_clock_tree $held
} elseif {$mode eq "hold_func"} {
  # Swaps between threshold voltages keep each cell's layout and wires, so setup is mended here
  # only by them, ahead of the hold repair that they may call for.
  set held [hold_clock_tree]
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  release_clock_tree $held
} else {
  set held [hold_clock_tree]
  repair_timing -hold -hold_margin $hold_margin
  release_clock_tree $held
}

# CLOCK BUFFERS AT THE OPEN END OF A ROW
# The power grid feeds the M1 and M2 rails from the M7 straps, 10.8 um apart for each net, and
# puts one more strap pair at the west end of each group of rows that starts just east of an SRAM
# (flow/lse_slice/pdn.tcl), so that no point of a row lies more than 5.4 um along its rails from a
# VDD strap. On the clean build of 59bacd5, whose grid had no such pairs, the clock stage's split
# buffers were legalised onto the west ends of the rows east of the replay buffers, 9.1 um from
# their VDD strap: three BUFx12 with a leaf buffer and a delay buffer beside them, and sign-off
# read 19.0 mV (2.72%) of VDD drop at clkbuf_split_73 against 2.5%. In the first pass, a
# clock-tree buffer, which switches in every cycle, that still lies more than 5.4 um along its row
# from the nearest VDD strap over that row is moved toward the strap to 5.0 um from it;
# legalisation seats it there and its nets are routed again.
set rail_limit [expr {round(5.4 * $dbu)}]
set rail_target [expr {round(5.0 * $dbu)}]
set rail_moves {}
if {$mode eq "func"} {
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} { error "eco: no M7 strap of VDD" }
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set far 0
  foreach inst [clock_tree_buffers] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set found ""
    if {[dict exists $rows $y]} {
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { set found $row }
      }
    }
    if {$found eq ""} { error "eco: clock buffer [$inst getName] lies on no row" }
    set box [$found getBBox]
    set nearest ""
    foreach strap $straps {
      lassign $strap sx sy0 sy1
      if {$sx < [$box xMin] || $sx > [$box xMax] || $sy0 > $y || $sy1 < [$box yMax]} continue
      if {$nearest eq "" || abs($sx - $centre) < abs($nearest - $centre)} { set nearest $sx }
    }
    if {$nearest eq ""} {
      puts "eco: rail: [$inst getName] on a row that no VDD strap crosses, left in place"
      continue
    }
    if {abs($nearest - $centre) <= $rail_limit} continue
    incr far
    set site [[$found getSite] getWidth]
    set origin [lindex [$found getOrigin] 0]
    set side [expr {$centre > $nearest ? 1 : -1}]
    set new_x [expr {$nearest + $side * $rail_target - $width / 2}]
    set new_x [expr {$origin + round(double($new_x - $origin) / $site) * $site}]
    set new_x [expr {max([$box xMin], min([$box xMax] - $width, $new_x))}]
    puts [format "eco: rail: %s (%s) %.2f um from the VDD strap at x = %.3f um, moved from x = %.3f to %.3f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {abs($nearest - $centre) / double($dbu)}] \
      [expr {$nearest / double($dbu)}] [expr {$x / double($dbu)}] [expr {$new_x / double($dbu)}]]
    $inst setLocation $new_x $y
    lappend rail_moves [list $inst $nearest]
  }
  puts "eco: rail: $far clock buffers more than 5.4 um from a VDD strap along their row"
}

# A master's layout: its size and every pin shape.
proc master_layout {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Only the cells that repair added or resized to another layout are legalised; a swap between
# masters of the same layout keeps its place and its wires.
set changed {}
set changed_names [dict create]
set swaps 0
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {$old eq [$master getName]} continue
    if {[master_layout [[ord::get_db] findMaster $old]] eq [master_layout $master]} {
      incr swaps
      lappend swapped $inst
      continue
    }
  }
  lappend changed $inst
  dict set changed_names $name 1
}
foreach move $rail_moves {
  set inst [lindex $move 0]
  if {![dict exists $changed_names [$inst getName]]} {
    lappend changed $inst
    dict set changed_names [$inst getName] 1
  }
}
puts "eco: $mode: $swaps cells swapped to a master of the same layout"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach move $rail_moves {
  lassign $move inst nearest
  set centre [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
  puts [format "eco: rail: %s seated at x = %.3f um, %.2f um from the strap" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {abs($nearest - $centre) / double($dbu)}]]
}

# Wires of every net on a changed or moved instance are taken up, to be routed again.
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [dict exists $changed_names $name]
  if {!$touched && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    set touched 1
    incr moved
  }
  if {!$touched} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
set rewired 0
dict for {name names} [net_pins $block] {
  if {[dict exists $nets $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set nets $name [$block findNet $name]
    incr rewired
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $mode: [llength $changed] cells added, resized or moved by the pass, $moved moved by legalisation, $removed removed, $rewired more nets with pins changed, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
# The global router takes up the wires of every net that it holds dirty when its incremental
# session ends, and a swap makes its cell's nets dirty (run N: 85 nets of 27 swapped cells lost
# their wires). The wires of those nets are set aside over the end of the session and put back.
set kept {}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_detach $wire
    dict set kept [$net getName] [list $wire $net]
  }
}
global_route -end_incremental
dict for {name pair} $kept {
  odb::dbWire_attach {*}$pair
}
puts "eco: $mode: wires of [dict size $kept] nets of swapped cells kept"

# The nets left without wires, by this pass and the one before, go to the ECO route (eco_route.py).
if {$mode in {shift hold_shift}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets without wires go to the ECO route"
}
write_db $build_dir/$output.odb
