name,figure,value
vcr,bench_idle_latency_cycles,8
vcr,bench_workload_cycles,5000
vcr,bench_workload_end_ns,6734
vcr,bench_workload_headers,5000
vcr,bench_workload_start_ns,2029
vcr,cell_area_um2,9482.41
vcr,core_area_um2,35928
vcr,die_area_um2,37629.8
vcr,excepted_endpoints,6
vcr,exceptions,8
vcr,hold_slack_ns,-0.000441
vcr,max_delays_ns,0.941176
vcr,period_ns,0.941176
vcr,power_mw,139.939
vcr,setup_slack_ns,-0.015127
vcr,synth_cells,53259
vcr,throughput_mheaders_per_s,1062.5
vcr,timed_endpoints,68951
vcr,wire_length_um,567365
