name,figure,value
ctc_chip,bench_dropped_vectors,0
ctc_chip,bench_trigger_latency_cycles,12.25
ctc_chip,bench_vectors_per_us,100.015
ctc_chip,cell_area_um2,732223
ctc_chip,core_area_um2,3.13966e+06
ctc_chip,die_area_um2,8.35713e+06
ctc_chip,excepted_endpoints,5282
ctc_chip,exceptions,17
ctc_chip,hold_slack_ns,0.07055
ctc_chip,max_delays_ns,8.333
ctc_chip,multicycles,1
ctc_chip,period_ns,8.333
ctc_chip,power_mw,40.3935
ctc_chip,setup_slack_ns,0.842443
ctc_chip,synth_cells,24620
ctc_chip,timed_endpoints,75711
ctc_chip,wire_length_um,2.78928e+06
ctc_chip_long,bench_dropped_vectors,0
ctc_chip_long,bench_trigger_latency_cycles,12.26
ctc_chip_long,bench_vectors_per_us,100.015
ctc_chip_long,cell_area_um2,720070
ctc_chip_long,core_area_um2,4.44417e+06
ctc_chip_long,die_area_um2,9.8246e+06
ctc_chip_long,excepted_endpoints,5298
ctc_chip_long,exceptions,17
ctc_chip_long,hold_slack_ns,0.070539
ctc_chip_long,max_delays_ns,8.333
ctc_chip_long,multicycles,1
ctc_chip_long,period_ns,8.333
ctc_chip_long,power_mw,41.49
ctc_chip_long,setup_slack_ns,0.668208
ctc_chip_long,synth_cells,24671
ctc_chip_long,timed_endpoints,75979
ctc_chip_long,wire_length_um,2.64506e+06
ctc_chip_fast,bench_dropped_vectors,0
ctc_chip_fast,bench_trigger_latency_cycles,12.62
ctc_chip_fast,bench_vectors_per_us,100.022
ctc_chip_fast,cell_area_um2,731212
ctc_chip_fast,core_area_um2,3.13966e+06
ctc_chip_fast,die_area_um2,8.35713e+06
ctc_chip_fast,excepted_endpoints,5300
ctc_chip_fast,exceptions,18
ctc_chip_fast,hold_slack_ns,0.071148
ctc_chip_fast,max_delays_ns,7.143
ctc_chip_fast,multicycles,3
ctc_chip_fast,period_ns,7.143
ctc_chip_fast,power_mw,42.7201
ctc_chip_fast,setup_slack_ns,0.363386
ctc_chip_fast,synth_cells,25374
ctc_chip_fast,timed_endpoints,75731
ctc_chip_fast,wire_length_um,2.81979e+06
