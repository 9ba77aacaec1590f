name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,519204
guapore_qec,core_area_um2,2.98223e+06
guapore_qec,die_area_um2,3.01992e+06
guapore_qec,excepted_endpoints,2430
guapore_qec,exceptions,12
guapore_qec,hold_slack_ns,0.049359
guapore_qec,max_delays_ns,78
guapore_qec,period_ns,10
guapore_qec,power_mw,59.681
guapore_qec,setup_slack_ns,0.681399
guapore_qec,synth_cells,33803
guapore_qec,timed_endpoints,40902
guapore_qec,wire_length_um,2.68032e+06
