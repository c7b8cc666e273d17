name,figure,value
llc_bank,bench_hit_latency_cycles,8
llc_bank,bench_read_gbps,57.61
llc_bank,cell_area_um2,3635.57
llc_bank,core_area_um2,28479.6
llc_bank,die_area_um2,28738.2
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,-0.002344
llc_bank,period_ns,1.111
llc_bank,power_mw,83.8719
llc_bank,setup_slack_ns,0.002416
llc_bank,synth_cells,14938
llc_bank,timed_endpoints,22370
llc_bank,wire_length_um,465193
llc_slice,bench_hit_latency_cycles,8
llc_slice,bench_read_gbps,57.61
llc_slice,cell_area_um2,6802.62
llc_slice,core_area_um2,165945
llc_slice,die_area_um2,167314
llc_slice,excepted_endpoints,168
llc_slice,exceptions,18
llc_slice,hold_slack_ns,0.006712
llc_slice,max_delays_ns,1
llc_slice,period_ns,1.111
llc_slice,power_mw,404.364
llc_slice,setup_slack_ns,0.01177
llc_slice,synth_cells,23563
llc_slice,timed_endpoints,42022
llc_slice,wire_length_um,1.11453e+06
