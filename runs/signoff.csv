name,figure,value
sba_slice,bench_stripe_cycles,80
sba_slice,cell_area_um2,455394
sba_slice,core_area_um2,1.79421e+06
sba_slice,die_area_um2,1.82711e+06
sba_slice,excepted_endpoints,16
sba_slice,exceptions,13
sba_slice,hold_slack_ns,0.09398
sba_slice,max_delays_ns,8.333
sba_slice,period_ns,8.333
sba_slice,power_mw,27.4131
sba_slice,setup_slack_ns,0.976188
sba_slice,synth_cells,16559
sba_slice,timed_endpoints,54815
sba_slice,wire_length_um,1.83068e+06
sba_top,bench_stripe_cycles,80
sba_top,cell_area_um2,987039
sba_top,core_area_um2,1.70394e+06
sba_top,die_area_um2,9.55879e+06
sba_top,excepted_endpoints,2136
sba_top,exceptions,26
sba_top,hold_slack_ns,0.038123
sba_top,max_delays_ns,28.333
sba_top,multicycles,3
sba_top,period_ns,8.333
sba_top,power_mw,171.854
sba_top,setup_slack_ns,0.188629
sba_top,synth_cells,30254
sba_top,timed_endpoints,103298
sba_top,wire_length_um,4.65586e+06
