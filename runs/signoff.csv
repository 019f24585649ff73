name,figure,value
depth_slice,bench_cycles,5849
depth_slice,bench_hit_latency_cycles,11
depth_slice,bench_hit_samples_per_cycle,128
depth_slice,cell_area_um2,10732.6
depth_slice,core_area_um2,21266.4
depth_slice,die_area_um2,21934.7
depth_slice,excepted_endpoints,0
depth_slice,exceptions,4
depth_slice,hold_slack_ns,0.009971
depth_slice,period_ns,0.909
depth_slice,power_mw,39.0214
depth_slice,setup_slack_ns,-0.064612
depth_slice,synth_cells,69493
depth_slice,timed_endpoints,33338
depth_slice,wire_length_um,619209
depth_unit,bench_cycles,5607
depth_unit,bench_hit_latency_cycles,11
depth_unit,bench_hit_samples_per_cycle,128
depth_unit,cell_area_um2,4857.5
depth_unit,core_area_um2,301197
depth_unit,die_area_um2,303624
depth_unit,excepted_endpoints,2460
depth_unit,exceptions,18
depth_unit,hit_gsamples_per_second,140.814
depth_unit,hold_slack_ns,-0.186355
depth_unit,max_delays_ns,0.909
depth_unit,period_ns,0.909
depth_unit,power_mw,310.822
depth_unit,setup_slack_ns,-0.646692
depth_unit,synth_cells,19593
depth_unit,timed_endpoints,27348
depth_unit,wire_length_um,1.2871e+06
