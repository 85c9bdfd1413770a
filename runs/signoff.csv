name,figure,value
peq,bench_fir_latency_cycles,5
peq,bench_fir_samples_per_cycle,4
peq,bench_lms_cycles_per_tap,256
peq,bench_passthrough_latency_cycles,2
peq,cell_area_um2,502612
peq,core_area_um2,1.47371e+06
peq,die_area_um2,1.52794e+06
peq,excepted_endpoints,1562
peq,exceptions,19
peq,hold_slack_ns,0.05612
peq,max_delays_ns,14.765
peq,period_ns,6.51
peq,power_mw,46.0687
peq,setup_slack_ns,0.383719
peq,synth_cells,27495
peq,timed_endpoints,16976
peq,wire_length_um,2.56652e+06
peq14,bench_fir_latency_cycles,5
peq14,bench_fir_samples_per_cycle,4
peq14,bench_lms_cycles_per_tap,256
peq14,bench_passthrough_latency_cycles,2
peq14,cell_area_um2,521468
peq14,core_area_um2,1.59998e+06
peq14,die_area_um2,1.65646e+06
peq14,excepted_endpoints,1570
peq14,exceptions,19
peq14,hold_slack_ns,0.054741
peq14,max_delays_ns,14.765
peq14,period_ns,6.51
peq14,power_mw,47.3897
peq14,setup_slack_ns,0.383239
peq14,synth_cells,28727
peq14,timed_endpoints,17503
peq14,wire_length_um,2.34865e+06
peq_eco,bench_fir_latency_cycles,5
peq_eco,bench_fir_samples_per_cycle,4
peq_eco,bench_lms_cycles_per_tap,256
peq_eco,bench_passthrough_latency_cycles,2
peq_eco,cell_area_um2,502612
peq_eco,core_area_um2,1.47371e+06
peq_eco,die_area_um2,1.52794e+06
peq_eco,excepted_endpoints,1566
peq_eco,exceptions,19
peq_eco,hold_slack_ns,0.056114
peq_eco,max_delays_ns,14.765
peq_eco,period_ns,6.51
peq_eco,power_mw,46.0839
peq_eco,setup_slack_ns,0.383601
peq_eco,synth_cells,27435
peq_eco,timed_endpoints,16981
peq_eco,wire_length_um,2.57057e+06
