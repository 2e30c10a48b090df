name,figure,value
hermippe-125,bench_cycles,60362
hermippe-125,bench_dac_return_ns,2088
hermippe-125,bench_frame_cycles,256
hermippe-125,bench_latency_cycles,5
hermippe-125,cell_area_um2,412787
hermippe-125,core_area_um2,5.64728e+06
hermippe-125,die_area_um2,5.72064e+06
hermippe-125,excepted_endpoints,1406
hermippe-125,exceptions,10
hermippe-125,hold_slack_ns,0.088906
hermippe-125,max_delays_ns,8
hermippe-125,period_ns,8
hermippe-125,power_mw,3.6812
hermippe-125,setup_slack_ns,0.089503
hermippe-125,synth_cells,16112
hermippe-125,timed_endpoints,22042
hermippe-125,wire_length_um,2.11261e+06
hermippe-1k,bench_cycles,58132
hermippe-1k,bench_dac_return_ns,2218.5
hermippe-1k,bench_frame_cycles,256
hermippe-1k,bench_latency_cycles,5
hermippe-1k,cell_area_um2,417045
hermippe-1k,core_area_um2,5.34567e+06
hermippe-1k,die_area_um2,5.41735e+06
hermippe-1k,excepted_endpoints,1406
hermippe-1k,exceptions,10
hermippe-1k,hold_slack_ns,0.09202
hermippe-1k,max_delays_ns,8.5
hermippe-1k,period_ns,8.5
hermippe-1k,power_mw,2.16809
hermippe-1k,setup_slack_ns,0.905676
hermippe-1k,synth_cells,15091
hermippe-1k,timed_endpoints,21936
hermippe-1k,wire_length_um,1.70387e+06
hermippe-2lane,bench_cycles,57444
hermippe-2lane,bench_dac_return_ns,4394.5
hermippe-2lane,bench_frame_cycles,512
hermippe-2lane,bench_latency_cycles,5
hermippe-2lane,cell_area_um2,336373
hermippe-2lane,core_area_um2,5.30407e+06
hermippe-2lane,die_area_um2,5.37552e+06
hermippe-2lane,excepted_endpoints,1366
hermippe-2lane,exceptions,10
hermippe-2lane,hold_slack_ns,0.042608
hermippe-2lane,max_delays_ns,8.5
hermippe-2lane,period_ns,8.5
hermippe-2lane,power_mw,3.53302
hermippe-2lane,setup_slack_ns,0.548981
hermippe-2lane,synth_cells,12940
hermippe-2lane,timed_endpoints,18356
hermippe-2lane,wire_length_um,1.70653e+06
hermippe-base,bench_cycles,56932
hermippe-base,bench_dac_return_ns,2218.5
hermippe-base,bench_frame_cycles,256
hermippe-base,bench_latency_cycles,5
hermippe-base,cell_area_um2,407349
hermippe-base,core_area_um2,5.64728e+06
hermippe-base,die_area_um2,5.72064e+06
hermippe-base,excepted_endpoints,1390
hermippe-base,exceptions,10
hermippe-base,hold_slack_ns,0.044815
hermippe-base,max_delays_ns,8.5
hermippe-base,period_ns,8.5
hermippe-base,power_mw,3.48219
hermippe-base,setup_slack_ns,0.312359
hermippe-base,synth_cells,15481
hermippe-base,timed_endpoints,22022
hermippe-base,wire_length_um,2.10979e+06
hermippe-eco,bench_cycles,56932
hermippe-eco,bench_dac_return_ns,2218.5
hermippe-eco,bench_frame_cycles,256
hermippe-eco,bench_latency_cycles,5
hermippe-eco,cell_area_um2,409539
hermippe-eco,core_area_um2,5.64728e+06
hermippe-eco,die_area_um2,5.72064e+06
hermippe-eco,eco_cells,236
hermippe-eco,excepted_endpoints,1406
hermippe-eco,exceptions,10
hermippe-eco,hold_slack_ns,0.038827
hermippe-eco,max_delays_ns,8.5
hermippe-eco,period_ns,8.5
hermippe-eco,power_mw,3.52184
hermippe-eco,setup_slack_ns,0.11889
hermippe-eco,synth_cells,15961
hermippe-eco,timed_endpoints,22042
hermippe-eco,wire_length_um,2.21482e+06
hermippe-lp,bench_cycles,56932
hermippe-lp,bench_dac_return_ns,2218.5
hermippe-lp,bench_frame_cycles,256
hermippe-lp,bench_latency_cycles,5
hermippe-lp,cell_area_um2,420371
hermippe-lp,core_area_um2,5.64728e+06
hermippe-lp,die_area_um2,5.72064e+06
hermippe-lp,excepted_endpoints,1406
hermippe-lp,exceptions,10
hermippe-lp,hold_slack_ns,0.092847
hermippe-lp,max_delays_ns,8.5
hermippe-lp,period_ns,8.5
hermippe-lp,power_mw,2.34267
hermippe-lp,setup_slack_ns,0.451351
hermippe-lp,synth_cells,16015
hermippe-lp,timed_endpoints,22084
hermippe-lp,wire_length_um,2.14429e+06
hermippe-meco,bench_cycles,56932
hermippe-meco,bench_dac_return_ns,2218.5
hermippe-meco,bench_frame_cycles,256
hermippe-meco,bench_latency_cycles,5
hermippe-meco,cell_area_um2,409539
hermippe-meco,core_area_um2,5.64728e+06
hermippe-meco,die_area_um2,5.72064e+06
hermippe-meco,excepted_endpoints,1406
hermippe-meco,exceptions,10
hermippe-meco,hold_slack_ns,0.038919
hermippe-meco,max_delays_ns,8.5
hermippe-meco,period_ns,8.5
hermippe-meco,power_mw,3.52157
hermippe-meco,setup_slack_ns,0.069761
hermippe-meco,synth_cells,15982
hermippe-meco,timed_endpoints,22042
hermippe-meco,wire_length_um,2.21481e+06
