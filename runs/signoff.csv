name,figure,value
fts_tile,bench_chain4_latency_cycles,18
fts_tile,bench_chain_latency_cycles,15
fts_tile,bench_cycles,19385
fts_tile,bench_latency_cycles,15
fts_tile,bench_out_samples_per_cycle,1
fts_tile,cell_area_um2,219185
fts_tile,core_area_um2,386228
fts_tile,die_area_um2,397775
fts_tile,excepted_endpoints,0
fts_tile,exceptions,4
fts_tile,hold_slack_ns,0.054583
fts_tile,period_ns,8.695
fts_tile,power_mw,9.01489
fts_tile,setup_slack_ns,0.143501
fts_tile,synth_cells,16083
fts_tile,timed_endpoints,6544
fts_tile,wire_length_um,516385
fts_top,bench_chain4_latency_cycles,18
fts_top,bench_chain_latency_cycles,15
fts_top,bench_cycles,19385
fts_top,bench_latency_cycles,15
fts_top,bench_out_samples_per_cycle,1
fts_top,cell_area_um2,353218
fts_top,core_area_um2,5.6068e+06
fts_top,die_area_um2,5.70852e+06
fts_top,excepted_endpoints,1004
fts_top,exceptions,18
fts_top,hold_slack_ns,0.057656
fts_top,max_delays_ns,48.695
fts_top,period_ns,8.695
fts_top,power_mw,63.3946
fts_top,setup_slack_ns,0.398483
fts_top,synth_cells,13852
fts_top,timed_endpoints,12350
fts_top,wire_length_um,2.65094e+06
fts_top_eco,bench_chain4_latency_cycles,18
fts_top_eco,bench_chain_latency_cycles,15
fts_top_eco,bench_cycles,19385
fts_top_eco,bench_latency_cycles,15
fts_top_eco,bench_out_samples_per_cycle,1
fts_top_eco,cell_area_um2,354345
fts_top_eco,core_area_um2,5.6068e+06
fts_top_eco,die_area_um2,5.70852e+06
fts_top_eco,excepted_endpoints,1008
fts_top_eco,exceptions,18
fts_top_eco,hold_slack_ns,0.057252
fts_top_eco,max_delays_ns,48.695
fts_top_eco,period_ns,8.695
fts_top_eco,power_mw,63.421
fts_top_eco,setup_slack_ns,0.398659
fts_top_eco,synth_cells,13805
fts_top_eco,timed_endpoints,12362
fts_top_eco,wire_length_um,2.66079e+06
