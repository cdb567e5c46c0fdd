yosys -import
source flow/lse_slice/setup.tcl
file mkdir $build_dir

set slow_libs [corner_libs SS]
set dont_use [concat [read_list $cell_dir/dont_use.txt] $synthesis_dont_use]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES AS BLACK BOXES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# The hash multiplier's reduction loops unroll past slang's default limit of 4000 steps.
read_slang --top $design -G NUM_ROUND_UNITS=$num_round_units -D SYNTHESIS \
  --keep-hierarchy --ignore-assertions --unroll-limit=1000000 {*}$rtl_files
hierarchy -check -top $design

# Each unit below the top and each round unit keeps its hierarchy until mapping is done, so that
# its cells carry the instance name as a prefix after the final flatten. Wrappers are flattened.
set unit_modules {lse_ahb_regs lse_keystream_ring lse_round_unit lse_ghash lse_framer
  lse_deframer lse_sequence lse_replay}
foreach module $unit_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run :fine
opt -purge
synth -top $design -noabc -run fine:check
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# FLOPS
# Flops take LVT, whose sequential library is the first one read.
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# COMBINATIONAL MAPPING
set handle [open $build_dir/abc.constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  if {![string match *SEQ* $lib]} { lappend liberty_args -liberty $lib }
}
setundef -zero
abc {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr -D $abc_delay_ps
opt_clean -purge

# TIES AND CLEAN-UP
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# FLATTEN
# Mapped cells get public names inside their unit first, so the flat netlist keeps the unit prefix.
yosys rename -enumerate -pattern g_% t:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
insbuf -buf {*}$assign_buffer
check -assert -mapped

set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# CELLS PER UNIT
# A cell belongs to the top-level instance that starts its name, and a round unit counts apart.
set handle [open $build_dir/1_synth.v]
set netlist [read $handle]
close $handle
set counts [dict create]
foreach {match master name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $netlist] {
  if {$master eq "module"} continue
  set unit top
  if {[regexp {^(u_ring\.g_unit\[\d+\]\.u_round)\.} $name -> prefix]} {
    set unit $prefix
  } elseif {[regexp {^(u_\w+)\.} $name -> prefix]} {
    set unit $prefix
  }
  if {![dict exists $counts $unit]} { dict set counts $unit {0 0 0 0.0} }
  lassign [dict get $counts $unit] cells flops macros area
  if {[lsearch -exact $macro_masters $master] >= 0} {
    incr macros
  } else {
    incr cells
    if {[string match {*DFF*} $master]} { incr flops }
    set area [expr {$area + [rtlil::get_attr -mod -string $master area]}]
  }
  dict set counts $unit [list $cells $flops $macros $area]
}

set handle [open $build_dir/synth_cells.txt w]
puts $handle [format "%-28s %8s %8s %7s %10s" unit cells flops macros area_um2]
set totals {0 0 0 0.0}
foreach unit [lsort [dict keys $counts]] {
  lassign [dict get $counts $unit] cells flops macros area
  puts $handle [format "%-28s %8d %8d %7d %10.1f" $unit $cells $flops $macros $area]
  set totals [lmap total $totals value [list $cells $flops $macros $area] {expr {$total + $value}}]
}
puts $handle [format "%-28s %8d %8d %7d %10.1f" total {*}$totals]
puts $handle "NUM_ROUND_UNITS = $num_round_units, ABC delay target $abc_delay_ps ps"
close $handle
