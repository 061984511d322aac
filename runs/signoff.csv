name,figure,value
conc_core,bench_accept_khz,771.8
conc_core,bench_accepts,760
conc_core,bench_cycles,120737
conc_core,bench_header_latency,6
conc_core,bench_lost_packets,0
conc_core,bench_workload_end_ns,997388
conc_core,bench_workload_start_ns,12740.1
conc_core,cell_area_um2,651834
conc_core,core_area_um2,2.53463e+06
conc_core,die_area_um2,2.61078e+06
conc_core,excepted_endpoints,13688
conc_core,exceptions,24
conc_core,hold_slack_ns,0.074043
conc_core,max_delays_ns,28.316
conc_core,period_ns,8.316
conc_core,power_mw,47.5405
conc_core,setup_slack_ns,-0.004515
conc_core,synth_cells,22089
conc_core,timed_endpoints,38616
conc_core,wire_length_um,3.30592e+06
