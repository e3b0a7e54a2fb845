name,figure,value
nqe,bench_cmd_interval_cycles,3.31
nqe,bench_cycles,9934
nqe,bench_list_desc_per_cycle,1
nqe,bench_list_gap_cycles,334
nqe,bench_list_turn_cycles,7
nqe,bench_urgent_sqe_ar_cycles,39
nqe,cell_area_um2,20562.7
nqe,core_area_um2,50203.8
nqe,die_area_um2,50730
nqe,die_aspect,1.60112
nqe,excepted_endpoints,172
nqe,exceptions,7
nqe,hold_slack_ns,0.014074
nqe,max_delays_ns,1
nqe,period_ns,1.11
nqe,power_mw,83.1006
nqe,setup_slack_ns,0.046139
nqe,synth_cells,99454
nqe,timed_endpoints,149363
nqe,wire_length_um,1.22501e+06
