name,figure,value
sba_slice,bench_stripe_cycles,80
sba_slice,cell_area_um2,368138
sba_slice,core_area_um2,1.62648e+06
sba_slice,die_area_um2,1.63819e+06
sba_slice,excepted_endpoints,16
sba_slice,exceptions,13
sba_slice,hold_slack_ns,0.100761
sba_slice,max_delays_ns,8.333
sba_slice,period_ns,8.333
sba_slice,power_mw,26.4738
sba_slice,setup_slack_ns,0.521339
sba_slice,synth_cells,16664
sba_slice,timed_endpoints,44104
sba_slice,wire_length_um,1.71188e+06
sba_top,bench_stripe_cycles,80
sba_top,cell_area_um2,979791
sba_top,core_area_um2,1.69044e+06
sba_top,die_area_um2,8.76107e+06
sba_top,excepted_endpoints,2136
sba_top,exceptions,26
sba_top,hold_slack_ns,0.043141
sba_top,max_delays_ns,28.333
sba_top,multicycles,3
sba_top,period_ns,8.333
sba_top,power_mw,167.345
sba_top,setup_slack_ns,0.421004
sba_top,synth_cells,30385
sba_top,timed_endpoints,103145
sba_top,wire_length_um,4.58686e+06
