source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl

# One session a corner: with both loaded, the fast model takes the slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $build_dir/views
file mkdir $view_dir

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set ::clock_tree_built 1
if {$corner eq "" && $mode eq "shift"} {
  # SHIFT-MODE CONSTRAINTS
  open_stage $build_dir/6_final.odb SS $sdc_shift
  write_sdc -no_timestamp $view_dir/$design.shift.sdc
} elseif {$corner eq ""} {
  # LAYOUT, NETLIST, CONSTRAINTS AND PARASITICS
  open_stage $build_dir/6_final.odb SS
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # KEEP-OUT IN THE ABSTRACT
  # -bloat_occupied_layers covers every layer over the whole block, the north-east keep-out too.
  # The keep-out is cut out of every obstruction below M6 so that the chip can place its process
  # monitor and thermal sensor there. M6 and above, and the cuts between them, stay covered.
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keep_x0 [expr {double([$die xMax]) / $dbu - $keep_out_size}]
  set keep_y0 [expr {double([$die yMax]) / $dbu - $keep_out_size}]
  set keep_x1 [expr {double([$die xMax]) / $dbu}]
  set keep_y1 [expr {double([$die yMax]) / $dbu}]
  set lowest_crossing [[$tech findLayer M6] getRoutingLevel]
  set lines {}
  set in_obstruction 0
  set clear 0
  set cut 0
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [$tech findLayer $name]
      set level [$layer getRoutingLevel]
      if {[$layer getType] eq "CUT"} {
        set level [[$layer getLowerLayer] getRoutingLevel]
      }
      set clear [expr {$level < $lowest_crossing}]
    } elseif {$in_obstruction && $clear &&
              [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
              $x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0} {
      set pieces {}
      if {$x0 < $keep_x0} { lappend pieces [list $x0 $y0 $keep_x0 $y1] }
      if {$x1 > $keep_x1} { lappend pieces [list $keep_x1 $y0 $x1 $y1] }
      set middle_x0 [expr {max($x0, $keep_x0)}]
      set middle_x1 [expr {min($x1, $keep_x1)}]
      if {$y0 < $keep_y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $keep_y0] }
      if {$y1 > $keep_y1} { lappend pieces [list $middle_x0 $keep_y1 $middle_x1 $y1] }
      foreach piece $pieces {
        lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      incr cut
      continue
    }
    lappend lines $line
  }
  if {$cut == 0} {
    error "views: no obstruction below M6 covers the keep-out in $lef"
  }
  write_text $lef [join $lines "\n"]
  puts "views: keep-out cut out of $cut obstructions below M6"

  write_verilog $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.func.sdc
  define_process_corner -ext_model_index 0 ss
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design.spef

  # A second mode's SDC read into this session crashes OpenSTA (Sdc::makeClock), so the shift-mode
  # SDC is written by a session of its own.
  exec env VIEW_MODE=shift openroad -exit -no_init [info script] >@ stdout 2>@ stderr
} else {
  # TIMING MODEL
  # A port driver in the SDC would count into every arc of the model, so the model's session reads
  # the functional SDC without it. The copy stays beside the database, out of the hand-off, one
  # copy a corner, since the two corners' sessions run side by side.
  set text [read_text $sdc_func]
  if {![regsub -line {^set_driving_cell .*$} $text {} text]} {
    error "views: no set_driving_cell line in $sdc_func"
  }
  set model_sdc $build_dir/$design.model.[string tolower $corner].sdc
  write_text $model_sdc $text

  open_stage $build_dir/6_final.odb $corner $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/$design.spef
  set library ${design}_[string tolower $corner]
  set liberty $view_dir/$library.lib
  write_timing_model -library_name $library $liberty

  # SUPPLY PINS AND AREA IN THE MODEL
  # The database holds VDD and VSS as block ports, so write_timing_model gives them as signal
  # inputs, and it writes the area of the cells without a semicolon. The supplies are rewritten
  # as pg_pin groups with a voltage map, and the area becomes the block's outline.
  set text [read_text $liberty]
  if {![regexp {\n *nom_voltage *: *([0-9.]+) *;} $text -> voltage]} {
    error "views: no nom_voltage in $liberty"
  }
  set edits [regsub {(\n *nom_voltage *: *[0-9.]+ *;)} $text \
    "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
  foreach {net type} {VDD primary_power VSS primary_ground} {
    incr edits [regsub [format {\n( *)pin\("%s"\) \{[^\}]*\}} $net] $text \
      [format "\n\\1pg_pin(\"%s\") {\n\\1  voltage_name : %s;\n\\1  pg_type : %s;\n\\1}" $net $net $type] text]
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  incr edits [regsub -line {^( *)area *: *[0-9.]+ *;? *$} $text [format "\\1area : %.3f;" $area] text]
  if {$edits != 4} {
    error "views: $edits of the 4 edits to $liberty matched"
  }
  write_text $liberty $text
}
