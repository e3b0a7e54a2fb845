name,figure,value
nqe,bench_cmd_interval_cycles,3.34
nqe,bench_cycles,11443
nqe,bench_list_desc_per_cycle,1
nqe,bench_list_gap_cycles,27
nqe,bench_list_turn_cycles,7
nqe,bench_urgent_sqe_ar_cycles,36
nqe,cell_area_um2,19666.7
nqe,core_area_um2,50203.8
nqe,die_area_um2,50730
nqe,die_aspect,1.60112
nqe,excepted_endpoints,172
nqe,exceptions,7
nqe,hold_slack_ns,0.013264
nqe,max_delays_ns,1
nqe,period_ns,1.111
nqe,power_mw,80.8152
nqe,setup_slack_ns,0.034303
nqe,synth_cells,95974
nqe,timed_endpoints,146668
nqe,wire_length_um,1.18647e+06
