name,figure,value
hsc_asap7,bench_latency_cycles,6
hsc_asap7,bench_samples_per_clock,1
hsc_asap7,cell_area_um2,4818.54
hsc_asap7,core_area_um2,8625.18
hsc_asap7,die_area_um2,9449.59
hsc_asap7,excepted_endpoints,5052
hsc_asap7,exceptions,18
hsc_asap7,hold_slack_ns,0.00778
hsc_asap7,max_delays_ns,11
hsc_asap7,period_ns,1
hsc_asap7,power_mw,7.70995
hsc_asap7,setup_slack_ns,0.059583
hsc_asap7,synth_cells,33012
hsc_asap7,timed_endpoints,15116
hsc_asap7,wire_length_um,171382
hsc_sg13g2,bench_latency_cycles,6
hsc_sg13g2,bench_samples_per_clock,1
hsc_sg13g2,cell_area_um2,749155
hsc_sg13g2,core_area_um2,1.26784e+06
hsc_sg13g2,die_area_um2,1.317e+06
hsc_sg13g2,excepted_endpoints,5052
hsc_sg13g2,exceptions,18
hsc_sg13g2,hold_slack_ns,0.049866
hsc_sg13g2,max_delays_ns,46.024
hsc_sg13g2,period_ns,6.024
hsc_sg13g2,power_mw,34.28
hsc_sg13g2,setup_slack_ns,0.010687
hsc_sg13g2,synth_cells,81146
hsc_sg13g2,timed_endpoints,15116
hsc_sg13g2,wire_length_um,2.61659e+06
