name,figure,value
ame,bench_conflict_stall_cycles,596
ame,bench_cycles,15970
ame,bench_fill_stall_cycles,280
ame,bench_next_job_gap_cycles,2
ame,bench_round_turnaround_cycles,19
ame,bench_sustained_rate_pct,89.71
ame,cell_area_um2,15508.3
ame,core_area_um2,59868
ame,die_area_um2,62018.9
ame,die_aspect,1.29346
ame,excepted_endpoints,536
ame,exceptions,14
ame,hold_slack_ns,0.009718
ame,max_delays_ns,15.889
ame,period_ns,0.889
ame,power_mw,88.0911
ame,setup_slack_ns,0.023756
ame,synth_cells,92558
ame,timed_endpoints,71433
ame,wire_length_um,1.17834e+06
ame-eco1,bench_conflict_stall_cycles,612
ame-eco1,bench_cycles,15970
ame-eco1,bench_fill_stall_cycles,281
ame-eco1,bench_next_job_gap_cycles,3
ame-eco1,bench_round_turnaround_cycles,19
ame-eco1,bench_sustained_rate_pct,89.71
ame-eco1,cell_area_um2,15472.6
ame-eco1,core_area_um2,59868
ame-eco1,die_area_um2,62018.9
ame-eco1,die_aspect,1.29346
ame-eco1,excepted_endpoints,538
ame-eco1,exceptions,14
ame-eco1,hold_slack_ns,0.008504
ame-eco1,max_delays_ns,15.889
ame-eco1,period_ns,0.889
ame-eco1,power_mw,89.0923
ame-eco1,setup_slack_ns,0.027121
ame-eco1,synth_cells,90509
ame-eco1,timed_endpoints,71410
ame-eco1,wire_length_um,1.19087e+06
ame-eco2,bench_conflict_stall_cycles,596
ame-eco2,bench_cycles,15970
ame-eco2,bench_fill_stall_cycles,280
ame-eco2,bench_next_job_gap_cycles,2
ame-eco2,bench_round_turnaround_cycles,19
ame-eco2,bench_sustained_rate_pct,89.71
ame-eco2,cell_area_um2,15499.4
ame-eco2,core_area_um2,59868
ame-eco2,die_area_um2,62018.9
ame-eco2,die_aspect,1.29346
ame-eco2,excepted_endpoints,538
ame-eco2,exceptions,14
ame-eco2,hold_slack_ns,0.008505
ame-eco2,max_delays_ns,15.889
ame-eco2,period_ns,0.889
ame-eco2,power_mw,89.2061
ame-eco2,setup_slack_ns,0.028652
ame-eco2,synth_cells,91103
ame-eco2,timed_endpoints,71434
ame-eco2,wire_length_um,1.19603e+06
