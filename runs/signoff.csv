name,figure,value
ufr_lane,bench_cycles_per_krow,1999
ufr_lane,bench_idle_end_ns,4199
ufr_lane,bench_idle_start_ns,559
ufr_lane,bench_two_lane_end_ns,2139
ufr_lane,bench_two_lane_start_ns,479
ufr_lane,bench_workload_end_ns,15203
ufr_lane,bench_workload_start_ns,4531
ufr_lane,cell_area_um2,5126.28
ufr_lane,core_area_um2,11709.4
ufr_lane,die_area_um2,12191.2
ufr_lane,excepted_endpoints,0
ufr_lane,exceptions,4
ufr_lane,hold_slack_ns,0.008624
ufr_lane,period_ns,0.909
ufr_lane,power_mw,24.3994
ufr_lane,setup_slack_ns,0.022521
ufr_lane,synth_cells,38011
ufr_lane,timed_endpoints,19857
ufr_lane,wire_length_um,196589
