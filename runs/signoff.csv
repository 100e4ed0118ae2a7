name,figure,value
ctc_chip,bench_dropped_vectors,0
ctc_chip,bench_trigger_latency_cycles,12.25
ctc_chip,bench_vectors_per_us,100.015
ctc_chip,cell_area_um2,728041
ctc_chip,core_area_um2,3.13966e+06
ctc_chip,die_area_um2,8.35713e+06
ctc_chip,excepted_endpoints,5282
ctc_chip,exceptions,17
ctc_chip,hold_slack_ns,0.070665
ctc_chip,max_delays_ns,8.333
ctc_chip,multicycles,1
ctc_chip,period_ns,8.333
ctc_chip,power_mw,40.3997
ctc_chip,setup_slack_ns,0.989916
ctc_chip,synth_cells,24527
ctc_chip,timed_endpoints,75701
ctc_chip,wire_length_um,2.68893e+06
ctc_chip_long,bench_dropped_vectors,0
ctc_chip_long,bench_trigger_latency_cycles,12.26
ctc_chip_long,bench_vectors_per_us,100.015
ctc_chip_long,cell_area_um2,725239
ctc_chip_long,core_area_um2,4.44417e+06
ctc_chip_long,die_area_um2,9.8246e+06
ctc_chip_long,excepted_endpoints,5298
ctc_chip_long,exceptions,17
ctc_chip_long,hold_slack_ns,0.070717
ctc_chip_long,max_delays_ns,8.333
ctc_chip_long,multicycles,1
ctc_chip_long,period_ns,8.333
ctc_chip_long,power_mw,42.0044
ctc_chip_long,setup_slack_ns,0.516435
ctc_chip_long,synth_cells,24715
ctc_chip_long,timed_endpoints,75969
ctc_chip_long,wire_length_um,2.66753e+06
