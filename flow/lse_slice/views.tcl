source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl

# One session a corner: with both loaded, the fast model takes the slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set view_dir $build_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
if {$corner eq ""} {
  # LAYOUT, NETLIST, CONSTRAINTS AND PARASITICS
  open_stage $build_dir/6_final.odb SS
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.func.sdc
  define_process_corner -ext_model_index 0 ss
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design.spef
} else {
  # TIMING MODEL
  # A port driver in the SDC would count into every arc of the model, so the model's session reads
  # the functional SDC without it.
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  if {![regsub -line {^set_driving_cell .*$} $text {} text]} {
    error "views: no set_driving_cell line in $sdc_func"
  }
  set model_sdc $view_dir/$design.model.sdc
  set handle [open $model_sdc w]
  puts $handle $text
  close $handle

  open_stage $build_dir/6_final.odb $corner $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/$design.spef
  write_timing_model -library_name ${design}_[string tolower $corner] $view_dir/${design}_[string tolower $corner].lib
}
