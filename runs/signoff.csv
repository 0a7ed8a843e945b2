name,figure,value
hsc_asap7,bench_latency_cycles,6
hsc_asap7,bench_samples_per_clock,1
hsc_asap7,cell_area_um2,4817.38
hsc_asap7,core_area_um2,8625.18
hsc_asap7,die_area_um2,9449.59
hsc_asap7,excepted_endpoints,5052
hsc_asap7,exceptions,18
hsc_asap7,hold_slack_ns,0.007189
hsc_asap7,max_delays_ns,11
hsc_asap7,period_ns,1
hsc_asap7,power_mw,7.71462
hsc_asap7,setup_slack_ns,0.050465
hsc_asap7,synth_cells,33012
hsc_asap7,timed_endpoints,15116
hsc_asap7,wire_length_um,171397
