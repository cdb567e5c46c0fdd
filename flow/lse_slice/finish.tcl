source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage $build_dir/5_eco.odb {SS FF}
set_propagated_clock [all_clocks]

# FILL
# Decap first, then plain filler in the gaps left, of every flavour: a row between cells of one
# flavour takes that flavour's fill (DPL-0050 with LVT fill alone). Fill of every flavour is on
# the cell list.
set fillers {}
foreach flavour $flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# WIRES FOR THE STREAM
# KLayout's DEF reader joins a net's segments into one path. Where the router ended a path with an
# explicit zero extension, ( x * 0 ), the segment before it lost its own extension: run K's GDS
# missed 15 M2 pieces of the database. Every routed segment of the database is written here, in
# database units, and flow/gds.py adds each to the GDS as a rectangle.
set block [ord::get_db_block]
set handle [open $build_dir/6_final.wires w]
puts $handle "# layer xmin ymin xmax ymax, [$block getDbUnitsPerMicron] per um"
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set segments 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $handle "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
  odb::delete_dbWirePathItr $itr
}
close $handle
puts "finish: $segments routed segments written for the stream"
report_stage 6_final
