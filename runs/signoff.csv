name,figure,value
conc_core,bench_accept_khz,771.8
conc_core,bench_accepts,1000
conc_core,bench_cycles,160459
conc_core,bench_header_latency,6
conc_core,bench_lost_packets,0
conc_core,bench_workload_end_ns,997388
conc_core,bench_workload_start_ns,12740.1
conc_core,cell_area_um2,635646
conc_core,core_area_um2,2.53463e+06
conc_core,die_area_um2,2.61078e+06
conc_core,die_aspect,1.53849
conc_core,excepted_endpoints,19642
conc_core,exceptions,23
conc_core,hold_slack_ns,0.083208
conc_core,max_delays_ns,28.316
conc_core,period_ns,8.316
conc_core,power_mw,46.4536
conc_core,setup_slack_ns,0.460316
conc_core,synth_cells,22679
conc_core,timed_endpoints,44129
conc_core,wire_length_um,2.63594e+06
conc_core_fe_mask,bench_accept_khz,771.8
conc_core_fe_mask,bench_accepts,1000
conc_core_fe_mask,bench_cycles,160459
conc_core_fe_mask,bench_header_latency,6
conc_core_fe_mask,bench_lost_packets,0
conc_core_fe_mask,bench_workload_end_ns,997388
conc_core_fe_mask,bench_workload_start_ns,12740.1
conc_core_fe_mask,cell_area_um2,634196
conc_core_fe_mask,core_area_um2,2.53463e+06
conc_core_fe_mask,die_area_um2,2.61078e+06
conc_core_fe_mask,die_aspect,1.53849
conc_core_fe_mask,excepted_endpoints,13502
conc_core_fe_mask,exceptions,24
conc_core_fe_mask,hold_slack_ns,0.091476
conc_core_fe_mask,max_delays_ns,28.316
conc_core_fe_mask,period_ns,8.316
conc_core_fe_mask,power_mw,46.6267
conc_core_fe_mask,setup_slack_ns,0.701857
conc_core_fe_mask,synth_cells,22031
conc_core_fe_mask,timed_endpoints,37959
conc_core_fe_mask,wire_length_um,2.63027e+06
conc_core_spare,bench_accept_khz,771.8
conc_core_spare,bench_accepts,1000
conc_core_spare,bench_cycles,160459
conc_core_spare,bench_header_latency,6
conc_core_spare,bench_lost_packets,0
conc_core_spare,bench_workload_end_ns,997388
conc_core_spare,bench_workload_start_ns,12740.1
conc_core_spare,cell_area_um2,648724
conc_core_spare,core_area_um2,2.53463e+06
conc_core_spare,die_area_um2,2.61078e+06
conc_core_spare,die_aspect,1.53849
conc_core_spare,excepted_endpoints,13502
conc_core_spare,exceptions,24
conc_core_spare,hold_slack_ns,0.091081
conc_core_spare,max_delays_ns,28.316
conc_core_spare,period_ns,8.316
conc_core_spare,power_mw,46.6326
conc_core_spare,setup_slack_ns,0.701757
conc_core_spare,synth_cells,22031
conc_core_spare,timed_endpoints,37959
conc_core_spare,wire_length_um,2.63844e+06
conc_core_twoclass,bench_accept_khz,771.8
conc_core_twoclass,bench_accepts,1000
conc_core_twoclass,bench_cycles,161189
conc_core_twoclass,bench_header_latency,6
conc_core_twoclass,bench_lost_packets,0
conc_core_twoclass,bench_workload_end_ns,997388
conc_core_twoclass,bench_workload_start_ns,12740.1
conc_core_twoclass,cell_area_um2,703437
conc_core_twoclass,core_area_um2,2.53463e+06
conc_core_twoclass,die_area_um2,2.61078e+06
conc_core_twoclass,die_aspect,1.53849
conc_core_twoclass,excepted_endpoints,20996
conc_core_twoclass,exceptions,23
conc_core_twoclass,hold_slack_ns,0.088451
conc_core_twoclass,max_delays_ns,28.316
conc_core_twoclass,period_ns,8.316
conc_core_twoclass,power_mw,54.6376
conc_core_twoclass,setup_slack_ns,0.099532
conc_core_twoclass,synth_cells,27087
conc_core_twoclass,timed_endpoints,45817
conc_core_twoclass,wire_length_um,3.16839e+06
conc_core_twoclass_fe_mask,bench_accept_khz,771.8
conc_core_twoclass_fe_mask,bench_accepts,1000
conc_core_twoclass_fe_mask,bench_cycles,161189
conc_core_twoclass_fe_mask,bench_header_latency,6
conc_core_twoclass_fe_mask,bench_lost_packets,0
conc_core_twoclass_fe_mask,bench_workload_end_ns,997388
conc_core_twoclass_fe_mask,bench_workload_start_ns,12740.1
conc_core_twoclass_fe_mask,cell_area_um2,699789
conc_core_twoclass_fe_mask,core_area_um2,2.53463e+06
conc_core_twoclass_fe_mask,die_area_um2,2.61078e+06
conc_core_twoclass_fe_mask,die_aspect,1.53849
conc_core_twoclass_fe_mask,excepted_endpoints,14640
conc_core_twoclass_fe_mask,exceptions,24
conc_core_twoclass_fe_mask,hold_slack_ns,0.060132
conc_core_twoclass_fe_mask,max_delays_ns,28.316
conc_core_twoclass_fe_mask,period_ns,8.316
conc_core_twoclass_fe_mask,power_mw,54.769
conc_core_twoclass_fe_mask,setup_slack_ns,-0.063776
conc_core_twoclass_fe_mask,synth_cells,26370
conc_core_twoclass_fe_mask,timed_endpoints,39421
conc_core_twoclass_fe_mask,wire_length_um,3.18878e+06
