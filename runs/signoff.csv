name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,500242
guapore_qec,core_area_um2,2.98223e+06
guapore_qec,die_area_um2,3.01992e+06
guapore_qec,excepted_endpoints,2396
guapore_qec,exceptions,12
guapore_qec,hold_slack_ns,0.138594
guapore_qec,max_delays_ns,82.5
guapore_qec,period_ns,12.5
guapore_qec,power_mw,88.5309
guapore_qec,setup_slack_ns,1.58922
guapore_qec,synth_cells,36602
guapore_qec,timed_endpoints,39312
guapore_qec,wire_length_um,2.49854e+06
