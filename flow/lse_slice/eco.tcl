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
#   ECO_MODE=func     5_route.odb -> 5_eco_func.odb: slew and capacitance (the AHB outputs run from
#                     the register file to the north edge), setup, hold, and the lockup latch's
#                     place; the changed nets lose their wires
#   ECO_MODE=shift    5_eco_func.odb -> 5_eco.odb: hold in shift mode (scan chains, and the crossings
#                     from clk_ahb to clk_core, which only shift mode times for hold), then the
#                     detailed router routes every net without wires
#   ECO_MODE=report   5_eco.odb -> eco/5_eco.spef and the functional report 5_5_eco
#   ECO_MODE=report_shift  the shift-mode report 5_5_eco_shift on the same parasitics
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : ""}]
switch $mode {
  extract { lassign [list 5_route "" $sdc_func] input output sdc }
  func { lassign [list 5_route 5_eco_func $sdc_func] input output sdc }
  shift { lassign [list 5_eco_func 5_eco $sdc_shift] input output sdc }
  report { lassign [list 5_eco "" $sdc_func] input output sdc }
  report_shift { lassign [list 5_eco "" $sdc_shift] input output sdc }
  default { error "eco: ECO_MODE must be extract, func, shift, report or report_shift, not '$mode'" }
}
set repair [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0")}]

# CLOCK-GATE LIBERTY
# The ECO reads the sequential libraries with the condition taken off the clock gates' CLK -> GCLK
# fall arc (flow/cells/icg_liberty.py gives the reason): with it, OpenSTA sees no path into the
# flops behind the gates in shift mode. The copies are written by make eco before this script.
set icg_liberty_dir $cell_dir/icg_liberty
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  global icg_liberty_dir
  set libs {}
  foreach lib [kit_corner_libs $corner] {
    if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
      set lib $icg_liberty_dir/[file tail $lib]
      if {![file exists $lib]} { error "eco: $lib is missing" }
    }
    lappend libs $lib
  }
  return $libs
}

set ::clock_tree_built 1
set hold_margin 10
set setup_margin 2
open_stage $build_dir/$input.odb {SS FF} $sdc
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set_thread_count $::env(FLOW_THREADS)
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/eco

proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# EXTRACTION AND REPORTS: sessions that write no database.
switch $mode {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/$input.spef
    read_parasitics $build_dir/eco/$input.spef
    report_stage 5_4_eco_before
    exit 0
  }
  report {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/5_eco.spef
    read_parasitics $build_dir/eco/5_eco.spef
    report_stage 5_5_eco
    exit 0
  }
  report_shift {
    read_parasitics $build_dir/eco/5_eco.spef
    report_stage 5_5_eco_shift
    exit 0
  }
}

# REPAIR PASSES
# The routed wires' parasitics, extracted from 5_route.odb; nets that a pass adds have none.
read_parasitics $build_dir/eco/5_route.spef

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

global_route -start_incremental
set lockup_latches {}
if {$mode eq "func"} {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 4 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin

  # LOCKUP LATCH
  # The scan stitch placed each lockup latch at the chain's next flop, in the core, while its clock
  # comes from a leaf of the AHB tree: the long clock wire gave 237 ps of slew at its CLK pin
  # (run K). The latch moves beside the buffer that drives its clock net.
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco: the clock net of [$inst getName] has no driving instance" }
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    lappend lockup_latches [$inst getName]
    puts "eco: [$inst getName] moved beside [$driver getName]"
  }
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# Only the cells that repair added or resized, and the moved latches, are legalised.
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || $name in $lockup_latches} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $changed])}]
puts "eco: $mode: [llength $changed] cells added, resized or moved by the pass, $moved moved by legalisation, $removed removed, $rewired more nets with pins changed, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental

# The detailed router routes every net left without wires: those of this pass and of the one before.
if {$mode eq "shift"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets without wires go to the detailed router"
  if {$unrouted > 0} {
    detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
write_db $build_dir/$output.odb
