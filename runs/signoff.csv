name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,466691
guapore_qec,core_area_um2,2.9816e+06
guapore_qec,die_area_um2,3.01929e+06
guapore_qec,excepted_endpoints,10484
guapore_qec,exceptions,11
guapore_qec,hold_slack_ns,0.134811
guapore_qec,max_delays_ns,82.5
guapore_qec,period_ns,12.5
guapore_qec,power_mw,95.3898
guapore_qec,setup_slack_ns,1.39942
guapore_qec,synth_cells,34039
guapore_qec,timed_endpoints,40739
guapore_qec,wire_length_um,2.35949e+06
