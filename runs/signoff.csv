name,figure,value
sbs,bench_bins_per_cycle,1
sbs,bench_samples_per_cycle,1
sbs,cell_area_um2,1.17109e+06
sbs,core_area_um2,2.85839e+06
sbs,die_area_um2,2.93412e+06
sbs,excepted_endpoints,2916
sbs,exceptions,19
sbs,hold_slack_ns,0.066357
sbs,max_delays_ns,32.142
sbs,period_ns,7.142
sbs,power_mw,72.454
sbs,setup_slack_ns,0.340859
sbs,synth_cells,68386
sbs,timed_endpoints,37194
sbs,wire_length_um,2.77049e+06
sbs_eco,bench_bins_per_cycle,1
sbs_eco,bench_samples_per_cycle,1
sbs_eco,cell_area_um2,1.16261e+06
sbs_eco,core_area_um2,2.85839e+06
sbs_eco,die_area_um2,2.93412e+06
sbs_eco,excepted_endpoints,2892
sbs_eco,exceptions,19
sbs_eco,hold_slack_ns,0.091758
sbs_eco,max_delays_ns,32.142
sbs_eco,period_ns,7.142
sbs_eco,power_mw,72.2963
sbs_eco,setup_slack_ns,0.112903
sbs_eco,synth_cells,68408
sbs_eco,timed_endpoints,37112
sbs_eco,wire_length_um,2.77474e+06
