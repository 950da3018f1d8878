name,figure,value
fxc,bench_burst_cycles,96
fxc,bench_drain_cycles,5762
fxc,bench_stream_latency_cycles,3
fxc,bench_zoom_burst_cycles,304
fxc,cell_area_um2,10447.5
fxc,core_area_um2,35090
fxc,die_area_um2,36438.3
fxc,excepted_endpoints,3602
fxc,exceptions,14
fxc,hold_slack_ns,0.000293
fxc,max_delays_ns,11
fxc,period_ns,1
fxc,power_mw,84.727
fxc,setup_slack_ns,0.018768
fxc,stream_latency_spread_cycles,0
fxc,synth_cells,65653
fxc,timed_endpoints,52504
fxc,wire_length_um,467952
fxc_pair,bench_stream_latency_cycles,6
fxc_pair,cell_area_um2,67.8262
fxc_pair,core_area_um2,85570.1
fxc_pair,die_area_um2,86294.9
fxc_pair,excepted_endpoints,43
fxc_pair,exceptions,12
fxc_pair,hold_slack_ns,-0.1701
fxc_pair,max_delays_ns,11
fxc_pair,period_ns,1
fxc_pair,power_mw,169.761
fxc_pair,setup_slack_ns,-0.018523
fxc_pair,synth_cells,638
fxc_pair,timed_endpoints,1595
fxc_pair,wire_length_um,11174.6
fxc_pair_r12,bench_stream_latency_cycles,6
fxc_pair_r12,cell_area_um2,68.7593
fxc_pair_r12,core_area_um2,85570.1
fxc_pair_r12,die_area_um2,86294.9
fxc_pair_r12,excepted_endpoints,43
fxc_pair_r12,exceptions,12
fxc_pair_r12,hold_slack_ns,-0.15607
fxc_pair_r12,max_delays_ns,11
fxc_pair_r12,period_ns,1
fxc_pair_r12,power_mw,170.103
fxc_pair_r12,setup_slack_ns,-0.013368
fxc_pair_r12,synth_cells,638
fxc_pair_r12,timed_endpoints,1595
fxc_pair_r12,wire_length_um,11171.8
fxc_pair_saturation,bench_stream_latency_cycles,6
fxc_pair_saturation,cell_area_um2,67.8407
fxc_pair_saturation,core_area_um2,85570.1
fxc_pair_saturation,die_area_um2,86294.9
fxc_pair_saturation,excepted_endpoints,43
fxc_pair_saturation,exceptions,12
fxc_pair_saturation,hold_slack_ns,-0.170853
fxc_pair_saturation,max_delays_ns,11
fxc_pair_saturation,period_ns,1
fxc_pair_saturation,power_mw,170.065
fxc_pair_saturation,setup_slack_ns,-0.019172
fxc_pair_saturation,synth_cells,638
fxc_pair_saturation,timed_endpoints,1595
fxc_pair_saturation,wire_length_um,11174.2
fxc_r12,bench_burst_cycles,96
fxc_r12,bench_drain_cycles,5762
fxc_r12,bench_stream_latency_cycles,3
fxc_r12,bench_zoom_burst_cycles,304
fxc_r12,cell_area_um2,10900.4
fxc_r12,core_area_um2,35090
fxc_r12,die_area_um2,36438.3
fxc_r12,excepted_endpoints,3610
fxc_r12,exceptions,14
fxc_r12,hold_slack_ns,0.003268
fxc_r12,max_delays_ns,11
fxc_r12,period_ns,1
fxc_r12,power_mw,84.9567
fxc_r12,setup_slack_ns,0.020708
fxc_r12,stream_latency_spread_cycles,0
fxc_r12,synth_cells,67493
fxc_r12,timed_endpoints,54314
fxc_r12,wire_length_um,471668
fxc_saturation,bench_burst_cycles,96
fxc_saturation,bench_drain_cycles,5762
fxc_saturation,bench_stream_latency_cycles,3
fxc_saturation,bench_zoom_burst_cycles,304
fxc_saturation,cell_area_um2,10801.4
fxc_saturation,core_area_um2,35090
fxc_saturation,die_area_um2,36438.3
fxc_saturation,excepted_endpoints,3624
fxc_saturation,exceptions,14
fxc_saturation,hold_slack_ns,0.005256
fxc_saturation,max_delays_ns,11
fxc_saturation,period_ns,1
fxc_saturation,power_mw,84.9395
fxc_saturation,setup_slack_ns,0.010476
fxc_saturation,stream_latency_spread_cycles,0
fxc_saturation,synth_cells,65973
fxc_saturation,timed_endpoints,52677
fxc_saturation,wire_length_um,489049
