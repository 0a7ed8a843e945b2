name,figure,value
hsc_asap7,bench_latency_cycles,6
hsc_asap7,bench_samples_per_clock,1
hsc_asap7,cell_area_um2,4858.77
hsc_asap7,core_area_um2,8625.18
hsc_asap7,die_area_um2,9449.59
hsc_asap7,excepted_endpoints,5130
hsc_asap7,exceptions,18
hsc_asap7,hold_slack_ns,0.005341
hsc_asap7,max_delays_ns,11
hsc_asap7,period_ns,1
hsc_asap7,power_mw,7.64791
hsc_asap7,setup_slack_ns,0.020007
hsc_asap7,synth_cells,31387
hsc_asap7,timed_endpoints,15172
hsc_asap7,wire_length_um,183705
hsc_sg13g2,bench_latency_cycles,6
hsc_sg13g2,bench_samples_per_clock,1
hsc_sg13g2,cell_area_um2,695280
hsc_sg13g2,core_area_um2,1.26784e+06
hsc_sg13g2,die_area_um2,1.317e+06
hsc_sg13g2,excepted_endpoints,5130
hsc_sg13g2,exceptions,18
hsc_sg13g2,hold_slack_ns,0.045009
hsc_sg13g2,max_delays_ns,46.024
hsc_sg13g2,period_ns,6.024
hsc_sg13g2,power_mw,34.6753
hsc_sg13g2,setup_slack_ns,0.133896
hsc_sg13g2,synth_cells,39471
hsc_sg13g2,timed_endpoints,15172
hsc_sg13g2,wire_length_um,2.60143e+06
