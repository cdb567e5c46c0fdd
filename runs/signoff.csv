name,figure,value
lse_slice,bench_interleave_flit_mbps,23198
lse_slice,bench_keystream_mbps,27453
lse_slice,bench_verdict_cycles,9
lse_slice,cell_area_um2,15626.6
lse_slice,core_area_um2,45269.3
lse_slice,die_area_um2,46240
lse_slice,excepted_endpoints,244
lse_slice,exceptions,12
lse_slice,hold_slack_ns,0.003446
lse_slice,max_delays_ns,1
lse_slice,period_ns,1
lse_slice,power_mw,65.449
lse_slice,setup_slack_ns,0.007943
lse_slice,synth_cells,89022
lse_slice,timed_endpoints,74276
lse_slice,wire_length_um,1.08606e+06
