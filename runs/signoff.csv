name,figure,value
hermippe-base,bench_cycles,56932
hermippe-base,bench_dac_return_ns,2218.5
hermippe-base,bench_frame_cycles,256
hermippe-base,bench_latency_cycles,5
hermippe-base,cell_area_um2,437425
hermippe-base,core_area_um2,5.64728e+06
hermippe-base,die_area_um2,5.72064e+06
hermippe-base,excepted_endpoints,1390
hermippe-base,exceptions,10
hermippe-base,hold_slack_ns,0.157306
hermippe-base,max_delays_ns,8.5
hermippe-base,period_ns,8.5
hermippe-base,power_mw,10.5335
hermippe-base,setup_slack_ns,0.862093
hermippe-base,synth_cells,15215
hermippe-base,timed_endpoints,21954
hermippe-base,wire_length_um,1.98921e+06
