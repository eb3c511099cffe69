name,figure,value
vcr,bench_idle_latency_cycles,8
vcr,bench_workload_cycles,5000
vcr,bench_workload_end_ns,6734
vcr,bench_workload_headers,5000
vcr,bench_workload_start_ns,2029
vcr,cell_area_um2,8661.95
vcr,core_area_um2,35928
vcr,die_area_um2,37629.8
vcr,excepted_endpoints,18
vcr,exceptions,11
vcr,hold_slack_ns,0.00461
vcr,max_delays_ns,10.9412
vcr,period_ns,0.941176
vcr,power_mw,139.717
vcr,setup_slack_ns,0.001215
vcr,synth_cells,48412
vcr,throughput_mheaders_per_s,1062.5
vcr,timed_endpoints,76796
vcr,wire_length_um,527766
