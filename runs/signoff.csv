name,figure,value
hopen_ufr,bench_cycles_per_krow,1999
hopen_ufr,bench_idle_end_ns,4202
hopen_ufr,bench_idle_start_ns,562
hopen_ufr,bench_two_lane_end_ns,2139
hopen_ufr,bench_two_lane_start_ns,479
hopen_ufr,bench_workload_end_ns,15203
hopen_ufr,bench_workload_start_ns,4531
hopen_ufr,cell_area_um2,4201.17
hopen_ufr,core_area_um2,66389.6
hopen_ufr,die_area_um2,68772.8
hopen_ufr,excepted_endpoints,572
hopen_ufr,exceptions,19
hopen_ufr,hold_slack_ns,0.0038
hopen_ufr,max_delays_ns,0.9
hopen_ufr,period_ns,0.909
hopen_ufr,power_mw,121.988
hopen_ufr,setup_slack_ns,0.020379
hopen_ufr,synth_cells,23984
hopen_ufr,timed_endpoints,26029
hopen_ufr,wire_length_um,246100
hopen_ufr_eco1,bench_cycles_per_krow,1999
hopen_ufr_eco1,bench_idle_end_ns,4202
hopen_ufr_eco1,bench_idle_start_ns,562
hopen_ufr_eco1,bench_two_lane_end_ns,2139
hopen_ufr_eco1,bench_two_lane_start_ns,479
hopen_ufr_eco1,bench_workload_end_ns,15203
hopen_ufr_eco1,bench_workload_start_ns,4531
hopen_ufr_eco1,cell_area_um2,5145.37
hopen_ufr_eco1,core_area_um2,85100.5
hopen_ufr_eco1,die_area_um2,87797.3
hopen_ufr_eco1,excepted_endpoints,580
hopen_ufr_eco1,exceptions,20
hopen_ufr_eco1,hold_slack_ns,0.003112
hopen_ufr_eco1,max_delays_ns,0.9
hopen_ufr_eco1,period_ns,0.909
hopen_ufr_eco1,power_mw,155.148
hopen_ufr_eco1,setup_slack_ns,0.016525
hopen_ufr_eco1,synth_cells,33327
hopen_ufr_eco1,timed_endpoints,26300
hopen_ufr_eco1,wire_length_um,289938
ufr_lane,bench_cycles_per_krow,1999
ufr_lane,bench_idle_end_ns,4202
ufr_lane,bench_idle_start_ns,562
ufr_lane,bench_two_lane_end_ns,2139
ufr_lane,bench_two_lane_start_ns,479
ufr_lane,bench_workload_end_ns,15203
ufr_lane,bench_workload_start_ns,4531
ufr_lane,cell_area_um2,3376.42
ufr_lane,core_area_um2,8526.15
ufr_lane,die_area_um2,8938.01
ufr_lane,excepted_endpoints,0
ufr_lane,exceptions,3
ufr_lane,hold_slack_ns,0.006275
ufr_lane,period_ns,0.909
ufr_lane,power_mw,19.2099
ufr_lane,setup_slack_ns,0.02857
ufr_lane,synth_cells,23330
ufr_lane,timed_endpoints,17665
ufr_lane,wire_length_um,130489
