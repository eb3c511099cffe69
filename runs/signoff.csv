name,figure,value
vcr,bench_idle_latency_cycles,8
vcr,bench_workload_cycles,5000
vcr,bench_workload_end_ns,6734
vcr,bench_workload_headers,5000
vcr,bench_workload_start_ns,2029
vcr,cell_area_um2,8401.3
vcr,core_area_um2,35928
vcr,die_area_um2,37629.8
vcr,excepted_endpoints,18
vcr,exceptions,11
vcr,hold_slack_ns,0.002074
vcr,max_delays_ns,10.9412
vcr,period_ns,0.941176
vcr,power_mw,139.544
vcr,setup_slack_ns,0.016132
vcr,synth_cells,48757
vcr,throughput_mheaders_per_s,1062.5
vcr,timed_endpoints,77400
vcr,wire_length_um,524647
vcr_eco,bench_idle_latency_cycles,8
vcr_eco,bench_workload_cycles,5000
vcr_eco,bench_workload_end_ns,6734
vcr_eco,bench_workload_headers,5000
vcr_eco,bench_workload_start_ns,2029
vcr_eco,cell_area_um2,8457.65
vcr_eco,core_area_um2,35928
vcr_eco,die_area_um2,37629.8
vcr_eco,eco_changed_cells_pct,6.40745
vcr_eco,excepted_endpoints,18
vcr_eco,exceptions,11
vcr_eco,hold_slack_ns,0.007998
vcr_eco,max_delays_ns,10.9412
vcr_eco,period_ns,0.941176
vcr_eco,power_mw,140.31
vcr_eco,setup_slack_ns,0.011229
vcr_eco,synth_cells,48757
vcr_eco,throughput_mheaders_per_s,1062.5
vcr_eco,timed_endpoints,77400
vcr_eco,wire_length_um,524483
