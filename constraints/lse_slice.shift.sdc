# CLOCKS
# The tester drives both clocks in phase at 100 MHz, so they are timed as one synchronous pair.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ahb -period 10000 [get_ports clk_ahb]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own arcs take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# MODE
# Shift mode holds the scan enable high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

# PORT BUDGETS
# The tester strobes every port at 20% of the shift period (2000 ps) in and out. That covers its
# own skew and leaves the rest of the 100 MHz cycle to the chains.
set core_inputs [get_ports -filter "direction == input" {mac_* flit_*}]
set core_outputs [get_ports -filter "direction == output" {mac_* flit_* tag_retire_*}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_edge -max 2000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 2000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# SCAN PORTS
# Chain 7 starts on the clk_ahb flops, every other chain and every chain end is on clk_core.
set_input_delay {*}$ahb_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_edge -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESETS
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ahb_edge 0 [get_ports rst_ahb_n]
# Each reset pin is asynchronous and reaches only its own reset synchronizer, which resolves
# metastability. The bound keeps the pin's wire within one core period, as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ahb_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# CROSSINGS
# Chains pass only from clk_ahb to clk_core, through a lockup latch, and that direction stays fully
# timed. From clk_core to clk_ahb only the functional crossings remain. The scan mux does not
# select them here, and their functional bound of 1000 ps is kept.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# They capture nothing in shift, so their hold is not checked.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
