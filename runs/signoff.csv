name,figure,value
llc_bank,bench_hit_latency_cycles,8
llc_bank,bench_read_gbps,57.61
llc_bank,cell_area_um2,3573.88
llc_bank,core_area_um2,28479.6
llc_bank,die_area_um2,28738.2
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,-0.012929
llc_bank,period_ns,1.111
llc_bank,power_mw,83.8383
llc_bank,setup_slack_ns,0.039526
llc_bank,synth_cells,14938
llc_bank,timed_endpoints,22370
llc_bank,wire_length_um,463449
