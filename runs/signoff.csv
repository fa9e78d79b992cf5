name,figure,value
wls_slice,bench_hot_desc_per_kcycle,500.2
wls_slice,bench_result_latency_cycles,13
wls_slice,bench_spread_desc_per_kcycle,1000
wls_slice,cell_area_um2,3154.05
wls_slice,core_area_um2,11793.2
wls_slice,die_area_um2,11793.2
wls_slice,excepted_endpoints,0
wls_slice,exceptions,2
wls_slice,hold_slack_ns,0.009027
wls_slice,period_ns,0.943
wls_slice,power_mw,22.93
wls_slice,setup_slack_ns,0.027127
wls_slice,synth_cells,13599
wls_slice,timed_endpoints,19714
wls_slice,wire_length_um,129186
wls_top,bench_hot_desc_per_kcycle,500.2
wls_top,bench_result_latency_cycles,13
wls_top,bench_spread_desc_per_kcycle,1000
wls_top,cell_area_um2,6289.39
wls_top,core_area_um2,142099
wls_top,die_area_um2,143820
wls_top,excepted_endpoints,2103
wls_top,exceptions,17
wls_top,hold_slack_ns,0.005761
wls_top,max_delays_ns,18.443
wls_top,period_ns,0.943
wls_top,power_mw,196.048
wls_top,setup_slack_ns,0.055344
wls_top,synth_cells,31831
wls_top,timed_endpoints,37512
wls_top,wire_length_um,451235
