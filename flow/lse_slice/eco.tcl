source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl

# ECO ON THE ROUTED DATABASE
# Timing is read on parasitics extracted from the routed wires, one SPEF for each corner. Setup and
# hold misses left after routing are repaired with listed cells; only new, resized and moved cells
# are legalised, and only their nets are routed again. With nothing to repair the database passes
# through unchanged. Slew and capacitance misses on long extracted wires (the AHB outputs run from
# the register file to the north edge) are repaired first.
set ::clock_tree_built 1
set hold_margin 10
set setup_margin 2
open_stage $build_dir/5_route.odb {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/5_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco/5_route.spef
}
report_stage 5_4_eco_before

# Every instance as it stands: master and location.
proc instance_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [instance_states $block]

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
set pins_before [net_pins $block]

# ECO_REPAIR=0 reports the routed timing and passes the database through, for a layout whose
# routing is not clean yet: its router run would have to clear every marker of the whole block.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "eco: ECO_REPAIR=0, no repair"
  report_stage 5_5_eco
  write_db $build_dir/5_eco.odb
  exit 0
}

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 4 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Only the cells that repair added or resized are legalised.
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# Wires of every net on a changed or moved instance are taken up and routed again.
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
puts "eco: [llength $changed] cells added or resized, $moved moved, $removed removed, $rewired more nets with pins changed, [dict size $nets] nets rerouted"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
if {[dict size $nets] > 0} {
  detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The parasitics of the repaired database, for its report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/5_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco/5_eco.spef
}
report_stage 5_5_eco
write_db $build_dir/5_eco.odb
