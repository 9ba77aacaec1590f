name,figure,value
guapore_qec,bench_chirp_cycles,1024
guapore_qec,bench_trim_latency,3
guapore_qec,cell_area_um2,466790
guapore_qec,core_area_um2,2.98223e+06
guapore_qec,die_area_um2,3.01992e+06
guapore_qec,excepted_endpoints,2384
guapore_qec,exceptions,12
guapore_qec,hold_slack_ns,0.14826
guapore_qec,max_delays_ns,82.5
guapore_qec,period_ns,12.5
guapore_qec,power_mw,87.5305
guapore_qec,setup_slack_ns,1.11616
guapore_qec,synth_cells,34060
guapore_qec,timed_endpoints,37164
guapore_qec,wire_length_um,2.39171e+06
