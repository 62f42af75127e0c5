name,figure,value
sba_slice,bench_stripe_cycles,80
sba_slice,cell_area_um2,358616
sba_slice,core_area_um2,1.60706e+06
sba_slice,die_area_um2,1.63819e+06
sba_slice,excepted_endpoints,16
sba_slice,exceptions,13
sba_slice,hold_slack_ns,0.093664
sba_slice,max_delays_ns,8.333
sba_slice,period_ns,8.333
sba_slice,power_mw,24.6278
sba_slice,setup_slack_ns,1.02607
sba_slice,synth_cells,14139
sba_slice,timed_endpoints,40663
sba_slice,wire_length_um,1.56381e+06
sba_top,bench_stripe_cycles,80
sba_top,cell_area_um2,1.01136e+06
sba_top,core_area_um2,1.69044e+06
sba_top,die_area_um2,8.76107e+06
sba_top,excepted_endpoints,2104
sba_top,exceptions,26
sba_top,hold_slack_ns,0.073757
sba_top,max_delays_ns,28.333
sba_top,multicycles,3
sba_top,period_ns,8.333
sba_top,power_mw,161.707
sba_top,setup_slack_ns,0.248944
sba_top,synth_cells,30059
sba_top,timed_endpoints,102786
sba_top,wire_length_um,4.62499e+06
