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
report_stage 6_final
