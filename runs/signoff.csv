name,figure,value
nqe,bench_cmd_interval_cycles,3.31
nqe,bench_cycles,10257
nqe,bench_list_desc_per_cycle,1
nqe,bench_list_gap_cycles,334
nqe,bench_list_turn_cycles,7
nqe,bench_urgent_sqe_ar_cycles,39
nqe,cell_area_um2,19887.5
nqe,core_area_um2,50203.8
nqe,die_area_um2,50730
nqe,die_aspect,1.60112
nqe,excepted_endpoints,172
nqe,exceptions,7
nqe,hold_slack_ns,0.014066
nqe,max_delays_ns,1
nqe,period_ns,1.11
nqe,power_mw,81.9482
nqe,setup_slack_ns,0.041269
nqe,synth_cells,96338
nqe,timed_endpoints,147213
nqe,wire_length_um,1.18611e+06
