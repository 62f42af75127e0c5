name,figure,value
sba_slice,bench_stripe_cycles,80
sba_slice,cell_area_um2,340336
sba_slice,core_area_um2,1.57239e+06
sba_slice,die_area_um2,1.60319e+06
sba_slice,excepted_endpoints,16
sba_slice,exceptions,13
sba_slice,hold_slack_ns,0.075371
sba_slice,max_delays_ns,8.333
sba_slice,period_ns,8.333
sba_slice,power_mw,24.2212
sba_slice,setup_slack_ns,1.08377
sba_slice,synth_cells,13316
sba_slice,timed_endpoints,39217
sba_slice,wire_length_um,1.4193e+06
sba_top,bench_stripe_cycles,80
sba_top,cell_area_um2,919044
sba_top,core_area_um2,1.59908e+06
sba_top,die_area_um2,8.5243e+06
sba_top,excepted_endpoints,2192
sba_top,exceptions,26
sba_top,hold_slack_ns,0.057248
sba_top,max_delays_ns,28.333
sba_top,multicycles,3
sba_top,period_ns,8.333
sba_top,power_mw,155.21
sba_top,setup_slack_ns,0.190294
sba_top,synth_cells,28013
sba_top,timed_endpoints,97673
sba_top,wire_length_um,4.40788e+06
