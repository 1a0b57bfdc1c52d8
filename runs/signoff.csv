name,figure,value
ocu,bench_cycles,49779
ocu,bench_lanes,4
ocu,bench_passthru_latency,2
ocu,bench_peak_throughput,1
ocu,bench_result_latency,50
ocu,bench_sustained_throughput,0.9943
ocu,cell_area_um2,1.09717e+06
ocu,core_area_um2,3.34892e+06
ocu,die_area_um2,3.51152e+06
ocu,excepted_endpoints,3864
ocu,exceptions,5
ocu,hold_slack_ns,0.080309
ocu,max_delays_ns,24
ocu,period_ns,8.333
ocu,power_mw,41.5101
ocu,result_latency_margin,1
ocu,setup_slack_ns,0.743926
ocu,synth_cells,46726
ocu,timed_endpoints,54551
ocu,wire_length_um,4.52321e+06
ocu_133,bench_cycles,49779
ocu_133,bench_lanes,4
ocu_133,bench_passthru_latency,2
ocu_133,bench_peak_throughput,1
ocu_133,bench_result_latency,50
ocu_133,bench_sustained_throughput,0.9943
ocu_133,cell_area_um2,1.08978e+06
ocu_133,core_area_um2,3.34892e+06
ocu_133,die_area_um2,3.51152e+06
ocu_133,excepted_endpoints,3864
ocu_133,exceptions,5
ocu_133,hold_slack_ns,0.075598
ocu_133,max_delays_ns,24
ocu_133,period_ns,7.5
ocu_133,power_mw,45.9744
ocu_133,result_latency_margin,1
ocu_133,setup_slack_ns,0.205199
ocu_133,synth_cells,46672
ocu_133,timed_endpoints,54629
ocu_133,wire_length_um,4.14139e+06
