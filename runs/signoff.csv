name,figure,value
sbs,bench_bins_per_cycle,1
sbs,bench_samples_per_cycle,1
sbs,cell_area_um2,1.14435e+06
sbs,core_area_um2,2.85839e+06
sbs,die_area_um2,2.93412e+06
sbs,excepted_endpoints,2846
sbs,exceptions,19
sbs,hold_slack_ns,0.084518
sbs,max_delays_ns,32.142
sbs,period_ns,7.142
sbs,power_mw,71.9771
sbs,setup_slack_ns,0.109931
sbs,synth_cells,67854
sbs,timed_endpoints,36811
sbs,wire_length_um,2.69164e+06
