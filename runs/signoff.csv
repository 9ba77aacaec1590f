name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,518535
guapore_qec,core_area_um2,2.98223e+06
guapore_qec,die_area_um2,3.01992e+06
guapore_qec,excepted_endpoints,2396
guapore_qec,exceptions,12
guapore_qec,hold_slack_ns,0.130909
guapore_qec,max_delays_ns,78
guapore_qec,period_ns,10
guapore_qec,power_mw,77.5205
guapore_qec,setup_slack_ns,0.535764
guapore_qec,synth_cells,38986
guapore_qec,timed_endpoints,39968
guapore_qec,wire_length_um,2.68876e+06
guapore_qec_eco,bench_chirp_cycles,1024
guapore_qec_eco,bench_trim_latency,3
guapore_qec_eco,cell_area_um2,518535
guapore_qec_eco,core_area_um2,2.98223e+06
guapore_qec_eco,die_area_um2,3.01992e+06
guapore_qec_eco,excepted_endpoints,2396
guapore_qec_eco,exceptions,12
guapore_qec_eco,hold_slack_ns,0.131757
guapore_qec_eco,max_delays_ns,78
guapore_qec_eco,period_ns,10
guapore_qec_eco,power_mw,77.5267
guapore_qec_eco,setup_slack_ns,0.535626
guapore_qec_eco,synth_cells,38994
guapore_qec_eco,timed_endpoints,39968
guapore_qec_eco,wire_length_um,2.69517e+06
