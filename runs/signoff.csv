name,figure,value
fts_tile,bench_chain4_latency_cycles,18
fts_tile,bench_chain_latency_cycles,15
fts_tile,bench_cycles,19385
fts_tile,bench_latency_cycles,15
fts_tile,bench_out_samples_per_cycle,1
fts_tile,cell_area_um2,221990
fts_tile,core_area_um2,386228
fts_tile,die_area_um2,397775
fts_tile,excepted_endpoints,0
fts_tile,exceptions,4
fts_tile,hold_slack_ns,0.053983
fts_tile,period_ns,8.695
fts_tile,power_mw,9.01414
fts_tile,setup_slack_ns,0.139137
fts_tile,synth_cells,16083
fts_tile,timed_endpoints,6544
fts_tile,wire_length_um,518806
fts_top,bench_chain4_latency_cycles,18
fts_top,bench_chain_latency_cycles,15
fts_top,bench_cycles,19385
fts_top,bench_latency_cycles,15
fts_top,bench_out_samples_per_cycle,1
fts_top,cell_area_um2,366191
fts_top,core_area_um2,5.6068e+06
fts_top,die_area_um2,5.70852e+06
fts_top,excepted_endpoints,1035
fts_top,exceptions,18
fts_top,hold_slack_ns,0.056793
fts_top,max_delays_ns,59.7739
fts_top,period_ns,8.695
fts_top,power_mw,63.3082
fts_top,setup_slack_ns,0.119224
fts_top,synth_cells,13820
fts_top,timed_endpoints,12385
fts_top,wire_length_um,2.60634e+06
