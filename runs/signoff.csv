name,figure,value
ocu,bench_cycles,59712
ocu,bench_lanes,4
ocu,bench_passthru_latency,2
ocu,bench_peak_throughput,1
ocu,bench_result_latency,50
ocu,bench_sustained_throughput,0.9575
ocu,cell_area_um2,1.05115e+06
ocu,core_area_um2,3.34892e+06
ocu,die_area_um2,3.51152e+06
ocu,excepted_endpoints,3292
ocu,exceptions,5
ocu,hold_slack_ns,0.08004
ocu,max_delays_ns,24
ocu,period_ns,8.333
ocu,power_mw,56.5248
ocu,result_latency_margin,1
ocu,setup_slack_ns,0.859673
ocu,synth_cells,49948
ocu,timed_endpoints,50979
ocu,wire_length_um,4.14576e+06
