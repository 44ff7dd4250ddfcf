name,figure,value
mrx_core,bench_point_cycles,64
mrx_core,cell_area_um2,1.08308e+06
mrx_core,core_area_um2,3.29875e+06
mrx_core,die_area_um2,3.37957e+06
mrx_core,excepted_endpoints,1324
mrx_core,exceptions,16
mrx_core,hold_slack_ns,0.064304
mrx_core,max_delays_ns,4
mrx_core,multicycles,3
mrx_core,period_ns,8.51
mrx_core,power_mw,42.4138
mrx_core,setup_slack_ns,0.88212
mrx_core,synth_cells,56569
mrx_core,timed_endpoints,44790
mrx_core,wire_length_um,3.1704e+06
mrx_core_diodes,bench_point_cycles,64
mrx_core_diodes,cell_area_um2,1.0908e+06
mrx_core_diodes,core_area_um2,3.29875e+06
mrx_core_diodes,die_area_um2,3.37957e+06
mrx_core_diodes,excepted_endpoints,1326
mrx_core_diodes,exceptions,16
mrx_core_diodes,hold_slack_ns,0.064423
mrx_core_diodes,max_delays_ns,4
mrx_core_diodes,multicycles,3
mrx_core_diodes,period_ns,8.51
mrx_core_diodes,power_mw,42.7288
mrx_core_diodes,setup_slack_ns,0.666741
mrx_core_diodes,synth_cells,56741
mrx_core_diodes,timed_endpoints,44922
mrx_core_diodes,wire_length_um,3.23614e+06
mrx_core_mends,bench_point_cycles,64
mrx_core_mends,cell_area_um2,1.08609e+06
mrx_core_mends,core_area_um2,3.29875e+06
mrx_core_mends,die_area_um2,3.37957e+06
mrx_core_mends,excepted_endpoints,1324
mrx_core_mends,exceptions,16
mrx_core_mends,hold_slack_ns,0.063821
mrx_core_mends,max_delays_ns,4
mrx_core_mends,multicycles,3
mrx_core_mends,period_ns,8.51
mrx_core_mends,power_mw,42.7096
mrx_core_mends,setup_slack_ns,0.566248
mrx_core_mends,synth_cells,56619
mrx_core_mends,timed_endpoints,44916
mrx_core_mends,wire_length_um,3.22964e+06
mrx_core_overrange,bench_point_cycles,64
mrx_core_overrange,cell_area_um2,1.08641e+06
mrx_core_overrange,core_area_um2,3.29875e+06
mrx_core_overrange,die_area_um2,3.37957e+06
mrx_core_overrange,excepted_endpoints,1324
mrx_core_overrange,exceptions,16
mrx_core_overrange,hold_slack_ns,0.064495
mrx_core_overrange,max_delays_ns,4
mrx_core_overrange,multicycles,3
mrx_core_overrange,period_ns,8.51
mrx_core_overrange,power_mw,42.7031
mrx_core_overrange,setup_slack_ns,0.845806
mrx_core_overrange,synth_cells,56763
mrx_core_overrange,timed_endpoints,44910
mrx_core_overrange,wire_length_um,3.22647e+06
mrx_core_replies,bench_point_cycles,64
mrx_core_replies,cell_area_um2,1.0863e+06
mrx_core_replies,core_area_um2,3.29875e+06
mrx_core_replies,die_area_um2,3.37957e+06
mrx_core_replies,excepted_endpoints,1326
mrx_core_replies,exceptions,16
mrx_core_replies,hold_slack_ns,0.064412
mrx_core_replies,max_delays_ns,4
mrx_core_replies,multicycles,3
mrx_core_replies,period_ns,8.51
mrx_core_replies,power_mw,42.7236
mrx_core_replies,setup_slack_ns,0.666507
mrx_core_replies,synth_cells,56741
mrx_core_replies,timed_endpoints,44922
mrx_core_replies,wire_length_um,3.2333e+06
