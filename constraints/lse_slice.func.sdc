# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ahb -period 2500 [get_ports clk_ahb]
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
# Functional mode holds the scan enable low, so every flop takes D and every clock gate its own enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

# MAC, WEST EDGE
set mac_inputs [get_ports -filter "direction == input" mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$core_edge -max 350 $mac_inputs
set_input_delay {*}$core_edge -min 0 $mac_inputs
set_output_delay {*}$core_edge -max 350 $mac_outputs
set_output_delay {*}$core_edge -min 0 $mac_outputs

# FLITS, EAST EDGE
set flit_inputs [get_ports -filter "direction == input" flit_*]
set flit_outputs [get_ports -filter "direction == output" flit_*]
set_input_delay {*}$core_edge -max 500 $flit_inputs
set_input_delay {*}$core_edge -min 0 $flit_inputs
set_output_delay {*}$core_edge -max 500 $flit_outputs
set_output_delay {*}$core_edge -min 0 $flit_outputs

# TAG RETIRE, EAST EDGE
set_output_delay {*}$core_edge -max 450 [get_ports tag_retire_*]
set_output_delay {*}$core_edge -min 0 [get_ports tag_retire_*]

# AHB, NORTH EDGE
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_edge -max 1100 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 1100 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# SCAN PORTS
# Chain 7 starts on the clk_ahb flops, every other chain and every chain end is on clk_core.
# The scan ports carry 20% of their clock period in this mode, as in shift.
set_input_delay {*}$ahb_edge -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_edge -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$core_edge -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 200 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESETS
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ahb_edge 0 [get_ports rst_ahb_n]
# Each reset pin is asynchronous and reaches only its own reset synchronizer, which resolves
# metastability. The bound keeps the pin's wire within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ahb_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# CROSSINGS BETWEEN CLK_CORE AND CLK_AHB
# Both ways a request passes two synchronizer flops while its data is held until the acknowledge,
# so the data is sampled no earlier than one destination cycle after the request.
# One period of the faster clock (1000 ps) bounds every crossing path, data and request alike.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Same bound for the crossings from the AHB side into the core.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Same for the crossings from the AHB side into the core.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
