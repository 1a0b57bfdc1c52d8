name,figure,value
ocu,bench_cycles,59712
ocu,bench_lanes,4
ocu,bench_passthru_latency,2
ocu,bench_peak_throughput,1
ocu,bench_result_latency,50
ocu,bench_sustained_throughput,0.9575
ocu,cell_area_um2,1.04806e+06
ocu,core_area_um2,3.34892e+06
ocu,die_area_um2,3.51152e+06
ocu,excepted_endpoints,3292
ocu,exceptions,5
ocu,hold_slack_ns,0.089073
ocu,max_delays_ns,24
ocu,period_ns,8.333
ocu,power_mw,37.4128
ocu,result_latency_margin,1
ocu,setup_slack_ns,0.891592
ocu,synth_cells,44616
ocu,timed_endpoints,52377
ocu,wire_length_um,4.08856e+06
ocu_133,bench_cycles,59712
ocu_133,bench_lanes,4
ocu_133,bench_passthru_latency,2
ocu_133,bench_peak_throughput,1
ocu_133,bench_result_latency,50
ocu_133,bench_sustained_throughput,0.9575
ocu_133,cell_area_um2,1.04417e+06
ocu_133,core_area_um2,3.34892e+06
ocu_133,die_area_um2,3.51152e+06
ocu_133,excepted_endpoints,3292
ocu_133,exceptions,5
ocu_133,hold_slack_ns,0.090788
ocu_133,max_delays_ns,24
ocu_133,period_ns,7.5
ocu_133,power_mw,40.4812
ocu_133,result_latency_margin,1
ocu_133,setup_slack_ns,0.197842
ocu_133,synth_cells,44488
ocu_133,timed_endpoints,52128
ocu_133,wire_length_um,4.04287e+06
ocu_eco1,bench_cycles,59712
ocu_eco1,bench_lanes,4
ocu_eco1,bench_passthru_latency,2
ocu_eco1,bench_peak_throughput,1
ocu_eco1,bench_result_latency,50
ocu_eco1,bench_sustained_throughput,0.9575
ocu_eco1,cell_area_um2,1.04806e+06
ocu_eco1,core_area_um2,3.34892e+06
ocu_eco1,die_area_um2,3.51152e+06
ocu_eco1,excepted_endpoints,3292
ocu_eco1,exceptions,5
ocu_eco1,hold_slack_ns,0.089123
ocu_eco1,max_delays_ns,24
ocu_eco1,period_ns,8.333
ocu_eco1,power_mw,37.4139
ocu_eco1,result_latency_margin,1
ocu_eco1,setup_slack_ns,0.891592
ocu_eco1,synth_cells,44552
ocu_eco1,timed_endpoints,52377
ocu_eco1,wire_length_um,4.0906e+06
