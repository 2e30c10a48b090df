name,figure,value
hermippe-base,bench_cycles,56932
hermippe-base,bench_dac_return_ns,2218.5
hermippe-base,bench_frame_cycles,256
hermippe-base,bench_latency_cycles,5
hermippe-base,cell_area_um2,403036
hermippe-base,core_area_um2,5.64728e+06
hermippe-base,die_area_um2,5.72064e+06
hermippe-base,excepted_endpoints,1390
hermippe-base,exceptions,10
hermippe-base,hold_slack_ns,0.094702
hermippe-base,max_delays_ns,8.5
hermippe-base,period_ns,8.5
hermippe-base,power_mw,10.2298
hermippe-base,setup_slack_ns,0.392675
hermippe-base,synth_cells,15303
hermippe-base,timed_endpoints,21954
hermippe-base,wire_length_um,1.98063e+06
hermippe-eco,bench_cycles,56932
hermippe-eco,bench_dac_return_ns,2218.5
hermippe-eco,bench_frame_cycles,256
hermippe-eco,bench_latency_cycles,5
hermippe-eco,cell_area_um2,405097
hermippe-eco,core_area_um2,5.64728e+06
hermippe-eco,die_area_um2,5.72064e+06
hermippe-eco,eco_cells,214
hermippe-eco,excepted_endpoints,1406
hermippe-eco,exceptions,10
hermippe-eco,hold_slack_ns,0.096037
hermippe-eco,max_delays_ns,8.5
hermippe-eco,period_ns,8.5
hermippe-eco,power_mw,10.2702
hermippe-eco,setup_slack_ns,0.390144
hermippe-eco,synth_cells,15838
hermippe-eco,timed_endpoints,21974
hermippe-eco,wire_length_um,2.08647e+06
