yosys -import
source flow/lse_slice/setup.tcl

set out_dir [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "build/checks/scan"}]
file mkdir $out_dir

# CELL MODELS FROM LIBERTY
# read_liberty builds every logic cell, flop and latch from its function. It skips the clock
# gates, whose behaviour is a statetable, and the physical-only cells.
set clock_gates {}
foreach lib [corner_libs TT] {
  read_liberty -ignore_miss_func $lib
  if {[string match *.gz $lib]} continue
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} $text] { lappend clock_gates $name }
}
write_verilog -noattr $out_dir/cells.v

# CLOCK GATES
# Every clock gate of the kit gets the same hand-written model.
set handle [open $out_dir/cells.v a]
foreach name [lsort -unique $clock_gates] {
  puts $handle "module $name (output GCLK, input ENA, input SE, input CLK);"
  puts $handle "  scan_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  puts $handle "endmodule"
}
close $handle
puts "scan_cells: [llength [lsort -unique $clock_gates]] clock gate models added to $out_dir/cells.v"
