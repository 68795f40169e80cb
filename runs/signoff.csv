name,figure,value
oei_tile,cell_area_um2,6599.93
oei_tile,core_area_um2,11296.9
oei_tile,die_area_um2,12236.3
oei_tile,excepted_endpoints,0
oei_tile,exceptions,3
oei_tile,hold_slack_ns,0.00887
oei_tile,period_ns,1.111
oei_tile,power_mw,5.14851
oei_tile,setup_slack_ns,0.035542
oei_tile,synth_cells,31409
oei_tile,timed_endpoints,44645
oei_tile,wire_length_um,328083
oei_tile_1g,cell_area_um2,6590.2
oei_tile_1g,core_area_um2,11296.9
oei_tile_1g,die_area_um2,12236.3
oei_tile_1g,excepted_endpoints,0
oei_tile_1g,exceptions,3
oei_tile_1g,hold_slack_ns,0.009128
oei_tile_1g,period_ns,1
oei_tile_1g,power_mw,5.87032
oei_tile_1g,setup_slack_ns,0.043493
oei_tile_1g,synth_cells,31555
oei_tile_1g,timed_endpoints,44645
oei_tile_1g,wire_length_um,332266
oei_top,bench_boys_latency_max,8
oei_top,bench_boys_latency_model,8
oei_top,bench_cycles,53626
oei_top,bench_tiles,14
oei_top,bench_uops_model,709758
oei_top,bench_uops_per_cycle,13.235
oei_top,cell_area_um2,7310.79
oei_top,core_area_um2,281186
oei_top,die_area_um2,286953
oei_top,excepted_endpoints,18443
oei_top,exceptions,22
oei_top,hold_slack_ns,0.024673
oei_top,max_delays_ns,22.828
oei_top,period_ns,1.111
oei_top,power_mw,192.544
oei_top,setup_slack_ns,0.008264
oei_top,synth_cells,26777
oei_top,timed_endpoints,42535
oei_top,uops_per_cycle_at_16_tiles,15.1257
oei_top,wire_length_um,1.69793e+06
oei_top_1g,bench_boys_latency_max,9
oei_top_1g,bench_boys_latency_model,9
oei_top_1g,bench_boys_latency_worst,48
oei_top_1g,bench_boys_latency_worst_model,48
oei_top_1g,bench_boys_lookups,2394
oei_top_1g,bench_boys_lookups_model,2394
oei_top_1g,bench_boys_waits,2223
oei_top_1g,bench_boys_waits_model,2223
oei_top_1g,bench_cycles,53627
oei_top_1g,bench_cycles_model,53520
oei_top_1g,bench_perf_compared,5
oei_top_1g,bench_perf_cycles,53520
oei_top_1g,bench_perf_mismatches,0
oei_top_1g,bench_tiles,14
oei_top_1g,bench_uops,709758
oei_top_1g,bench_uops_model,709758
oei_top_1g,bench_uops_per_cycle,13.262
oei_top_1g,bench_uops_per_cycle_model,13.262
oei_top_1g,cell_area_um2,7781.51
oei_top_1g,core_area_um2,281186
oei_top_1g,die_area_um2,286953
oei_top_1g,excepted_endpoints,20834
oei_top_1g,exceptions,22
oei_top_1g,hold_slack_ns,0.007529
oei_top_1g,max_delays_ns,22.6664
oei_top_1g,period_ns,1
oei_top_1g,power_mw,220.179
oei_top_1g,setup_slack_ns,-0.014941
oei_top_1g,synth_cells,28860
oei_top_1g,timed_endpoints,45570
oei_top_1g,uops_per_cycle_at_16_tiles,15.1566
oei_top_1g,wire_length_um,1.7577e+06
oei_top_eco,bench_boys_latency_max,9
oei_top_eco,bench_boys_latency_model,9
oei_top_eco,bench_boys_latency_worst,48
oei_top_eco,bench_boys_latency_worst_model,48
oei_top_eco,bench_boys_lookups,2394
oei_top_eco,bench_boys_lookups_model,2394
oei_top_eco,bench_boys_waits,2223
oei_top_eco,bench_boys_waits_model,2223
oei_top_eco,bench_cycles,53626
oei_top_eco,bench_cycles_model,53520
oei_top_eco,bench_perf_compared,5
oei_top_eco,bench_perf_cycles,53520
oei_top_eco,bench_perf_mismatches,0
oei_top_eco,bench_tiles,14
oei_top_eco,bench_uops,709758
oei_top_eco,bench_uops_model,709758
oei_top_eco,bench_uops_per_cycle,13.262
oei_top_eco,bench_uops_per_cycle_model,13.262
oei_top_eco,cell_area_um2,7766.47
oei_top_eco,core_area_um2,281186
oei_top_eco,die_area_um2,286953
oei_top_eco,excepted_endpoints,20834
oei_top_eco,exceptions,22
oei_top_eco,hold_slack_ns,0.017478
oei_top_eco,max_delays_ns,22.8412
oei_top_eco,period_ns,1.111
oei_top_eco,power_mw,193.014
oei_top_eco,setup_slack_ns,0.013312
oei_top_eco,synth_cells,29159
oei_top_eco,timed_endpoints,45570
oei_top_eco,uops_per_cycle_at_16_tiles,15.1566
oei_top_eco,wire_length_um,1.75782e+06
