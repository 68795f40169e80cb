name,figure,value
oei_tile,cell_area_um2,6569.28
oei_tile,core_area_um2,11296.9
oei_tile,die_area_um2,12236.3
oei_tile,excepted_endpoints,0
oei_tile,exceptions,4
oei_tile,hold_slack_ns,0.009842
oei_tile,period_ns,1.111
oei_tile,power_mw,5.20709
oei_tile,setup_slack_ns,0.064538
oei_tile,synth_cells,31422
oei_tile,timed_endpoints,35684
oei_tile,wire_length_um,327475
oei_top,bench_boys_latency_max,8
oei_top,bench_cycles,53626
oei_top,bench_tiles,14
oei_top,bench_uops_per_cycle,13.235
oei_top,cell_area_um2,7481.16
oei_top,core_area_um2,281186
oei_top,die_area_um2,286953
oei_top,excepted_endpoints,1139
oei_top,exceptions,21
oei_top,hold_slack_ns,0.018529
oei_top,max_delays_ns,22.8208
oei_top,period_ns,1.111
oei_top,power_mw,136.32
oei_top,setup_slack_ns,0.034853
oei_top,synth_cells,26447
oei_top,timed_endpoints,36711
oei_top,uops_per_cycle_at_16_tiles,15.1257
oei_top,wire_length_um,1.74377e+06
