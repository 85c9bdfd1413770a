name,figure,value
peq,bench_fir_latency_cycles,5
peq,bench_fir_samples_per_cycle,4
peq,bench_lms_cycles_per_tap,256
peq,bench_passthrough_latency_cycles,2
peq,cell_area_um2,496567
peq,core_area_um2,1.47371e+06
peq,die_area_um2,1.52794e+06
peq,excepted_endpoints,1562
peq,exceptions,19
peq,hold_slack_ns,0.067745
peq,max_delays_ns,15.41
peq,period_ns,6.94
peq,power_mw,43.2157
peq,setup_slack_ns,0.442754
peq,synth_cells,27313
peq,timed_endpoints,16976
peq,wire_length_um,2.71477e+06
