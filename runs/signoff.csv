name,figure,value
bbfb,bench_core_cycles_per_kick,9
bbfb,cell_area_um2,2345.73
bbfb,core_area_um2,131881
bbfb,die_area_um2,133540
bbfb,excepted_endpoints,258
bbfb,exceptions,13
bbfb,hold_slack_ns,0.002881
bbfb,max_delays_ns,0.888889
bbfb,period_ns,0.888889
bbfb,power_mw,186.56
bbfb,setup_slack_ns,0.026062
bbfb,synth_cells,10156
bbfb,timed_endpoints,15405
bbfb,wire_length_um,407367
bbfb_lane,bench_core_cycles_per_kick,9
bbfb_lane,cell_area_um2,4673.78
bbfb_lane,core_area_um2,20954.8
bbfb_lane,die_area_um2,21599.6
bbfb_lane,excepted_endpoints,1050
bbfb_lane,exceptions,14
bbfb_lane,hold_slack_ns,0.005538
bbfb_lane,max_delays_ns,1.48889
bbfb_lane,period_ns,0.888889
bbfb_lane,power_mw,39.5697
bbfb_lane,setup_slack_ns,0.016754
bbfb_lane,synth_cells,32604
bbfb_lane,timed_endpoints,18195
bbfb_lane,wire_length_um,249656
