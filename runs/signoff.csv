name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,518748
guapore_qec,core_area_um2,2.98223e+06
guapore_qec,die_area_um2,3.01992e+06
guapore_qec,excepted_endpoints,2428
guapore_qec,exceptions,12
guapore_qec,hold_slack_ns,0.073212
guapore_qec,max_delays_ns,78
guapore_qec,period_ns,10
guapore_qec,power_mw,59.7854
guapore_qec,setup_slack_ns,0.480073
guapore_qec,synth_cells,33777
guapore_qec,timed_endpoints,40891
guapore_qec,wire_length_um,2.57668e+06
