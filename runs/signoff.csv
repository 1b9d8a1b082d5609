name,figure,value
bfe,bench_chunk_rate_pct,100
bfe,bench_copy_latency_cycles,6
bfe,cell_area_um2,9028.64
bfe,core_area_um2,71673.2
bfe,die_area_um2,73123.1
bfe,excepted_endpoints,35500
bfe,exceptions,11
bfe,hold_slack_ns,0.006028
bfe,max_delays_ns,10.909
bfe,period_ns,0.909
bfe,power_mw,99.6915
bfe,setup_slack_ns,0.022869
bfe,synth_cells,39475
bfe,timed_endpoints,92969
bfe,wire_length_um,1.03107e+06
bfe12,bench_chunk_rate_pct,100
bfe12,bench_copy_latency_cycles,6
bfe12,cell_area_um2,10804
bfe12,core_area_um2,85653.7
bfe12,die_area_um2,87238.7
bfe12,excepted_endpoints,41432
bfe12,exceptions,11
bfe12,hold_slack_ns,0.002353
bfe12,max_delays_ns,10.909
bfe12,period_ns,0.909
bfe12,power_mw,118.586
bfe12,setup_slack_ns,0.037245
bfe12,synth_cells,46104
bfe12,timed_endpoints,109729
bfe12,wire_length_um,1.22489e+06
bfe12_1200,bench_chunk_rate_pct,100
bfe12_1200,bench_copy_latency_cycles,6
bfe12_1200,cell_area_um2,10857.1
bfe12_1200,core_area_um2,85653.7
bfe12_1200,die_area_um2,87238.7
bfe12_1200,excepted_endpoints,41432
bfe12_1200,exceptions,11
bfe12_1200,hold_slack_ns,0.004003
bfe12_1200,max_delays_ns,10.833
bfe12_1200,period_ns,0.833
bfe12_1200,power_mw,129.147
bfe12_1200,setup_slack_ns,0.004566
bfe12_1200,synth_cells,46397
bfe12_1200,timed_endpoints,109729
bfe12_1200,wire_length_um,1.28574e+06
bfe12_1200_eco,bench_chunk_rate_pct,100
bfe12_1200_eco,bench_copy_latency_cycles,6
bfe12_1200_eco,cell_area_um2,10857.1
bfe12_1200_eco,core_area_um2,85653.7
bfe12_1200_eco,die_area_um2,87238.7
bfe12_1200_eco,excepted_endpoints,41442
bfe12_1200_eco,exceptions,11
bfe12_1200_eco,hold_slack_ns,0.004003
bfe12_1200_eco,max_delays_ns,10.833
bfe12_1200_eco,period_ns,0.833
bfe12_1200_eco,power_mw,129.141
bfe12_1200_eco,setup_slack_ns,0.028126
bfe12_1200_eco,synth_cells,45749
bfe12_1200_eco,timed_endpoints,109744
bfe12_1200_eco,wire_length_um,1.28582e+06
bfe12_1200_lp,bench_chunk_rate_pct,100
bfe12_1200_lp,bench_copy_latency_cycles,6
bfe12_1200_lp,cell_area_um2,10927.7
bfe12_1200_lp,core_area_um2,85653.7
bfe12_1200_lp,die_area_um2,87238.7
bfe12_1200_lp,excepted_endpoints,41496
bfe12_1200_lp,exceptions,11
bfe12_1200_lp,hold_slack_ns,0.006986
bfe12_1200_lp,max_delays_ns,10.833
bfe12_1200_lp,period_ns,0.833
bfe12_1200_lp,power_mw,89.5848
bfe12_1200_lp,setup_slack_ns,0.041228
bfe12_1200_lp,synth_cells,46072
bfe12_1200_lp,timed_endpoints,109855
bfe12_1200_lp,wire_length_um,1.31404e+06
bfe_eco,bench_chunk_rate_pct,100
bfe_eco,bench_copy_latency_cycles,6
bfe_eco,cell_area_um2,9063.02
bfe_eco,core_area_um2,71673.2
bfe_eco,die_area_um2,73123.1
bfe_eco,excepted_endpoints,35676
bfe_eco,exceptions,11
bfe_eco,hold_slack_ns,0.006158
bfe_eco,max_delays_ns,10.909
bfe_eco,period_ns,0.909
bfe_eco,power_mw,99.7183
bfe_eco,setup_slack_ns,0.031826
bfe_eco,synth_cells,40067
bfe_eco,timed_endpoints,93287
bfe_eco,wire_length_um,1.0356e+06
