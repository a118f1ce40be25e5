name,figure,value
cmt_bank,bench_collision_hit_latency_cycles,14
cmt_bank,bench_hit_latency_cycles,11
cmt_bank,bench_hit_latency_spread_cycles,0
cmt_bank,bench_idle_end_ns,5619
cmt_bank,bench_idle_start_ns,4548
cmt_bank,bench_lines_per_cycle,2
cmt_bank,bench_miss_issue_cycles,9
cmt_bank,bench_random_bank_lines_per_cycle,1.93
cmt_bank,bench_workload_end_ns,4548
cmt_bank,bench_workload_start_ns,700
cmt_bank,cell_area_um2,6161.42
cmt_bank,core_area_um2,20787.9
cmt_bank,die_area_um2,21415.4
cmt_bank,excepted_endpoints,8
cmt_bank,exceptions,4
cmt_bank,hold_slack_ns,0.012658
cmt_bank,period_ns,0.714
cmt_bank,power_mw,57.5898
cmt_bank,setup_slack_ns,0.009651
cmt_bank,synth_cells,28213
cmt_bank,timed_endpoints,35388
cmt_bank,wire_length_um,370138
cmt_top,bench_collision_hit_latency_cycles,14
cmt_top,bench_hit_latency_cycles,11
cmt_top,bench_hit_latency_spread_cycles,0
cmt_top,bench_idle_end_ns,5619
cmt_top,bench_idle_start_ns,4548
cmt_top,bench_lines_per_cycle,2
cmt_top,bench_miss_issue_cycles,9
cmt_top,bench_random_bank_lines_per_cycle,1.93
cmt_top,bench_workload_end_ns,4548
cmt_top,bench_workload_start_ns,700
cmt_top,cell_area_um2,41116.3
cmt_top,core_area_um2,260510
cmt_top,die_area_um2,262770
cmt_top,excepted_endpoints,456
cmt_top,exceptions,13
cmt_top,hold_slack_ns,0.007313
cmt_top,max_delays_ns,14.714
cmt_top,period_ns,0.714
cmt_top,power_mw,567.577
cmt_top,setup_slack_ns,0.00583
cmt_top,synth_cells,128309
cmt_top,timed_endpoints,266685
cmt_top,wire_length_um,3.3513e+06
