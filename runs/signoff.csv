name,figure,value
xru,bench_compared_mbps,8963
xru,bench_cycles,4519
xru,bench_full_end_ns,28078
xru,bench_full_start_ns,2516.8
xru,bench_idle_end_ns,31980.1
xru,bench_idle_start_ns,28981.3
xru,bench_restart_commit_refusal_cycles,13
xru,bench_restart_failures,0
xru,bench_restart_skip_refusal_cycles,7
xru,bench_restart_wait_cycles,11
xru,bench_restarts_after_change,42
xru,bench_restarts_after_commit,84
xru,bench_restarts_after_start,42
xru,cell_area_um2,728385
xru,core_area_um2,3.42169e+06
xru,die_area_um2,3.50141e+06
xru,excepted_endpoints,72
xru,exceptions,12
xru,hold_slack_ns,0.029824
xru,max_delays_ns,7
xru,period_ns,7.14
xru,power_mw,36.4981
xru,setup_slack_ns,0.336832
xru,synth_cells,33821
xru,timed_endpoints,30432
xru,wire_length_um,3.14281e+06
xru_150,bench_compared_mbps,9609
xru_150,bench_cycles,4525
xru_150,bench_full_end_ns,26197.1
xru_150,bench_full_start_ns,2354.3
xru_150,bench_idle_end_ns,29870.1
xru_150,bench_idle_start_ns,27072.9
xru_150,bench_restart_commit_refusal_cycles,13
xru_150,bench_restart_failures,0
xru_150,bench_restart_skip_refusal_cycles,7
xru_150,bench_restart_wait_cycles,11
xru_150,bench_restarts_after_change,42
xru_150,bench_restarts_after_commit,84
xru_150,bench_restarts_after_start,42
xru_150,cell_area_um2,731677
xru_150,core_area_um2,3.00951e+06
xru_150,die_area_um2,3.08322e+06
xru_150,excepted_endpoints,72
xru_150,exceptions,12
xru_150,hold_slack_ns,0.055201
xru_150,max_delays_ns,6
xru_150,period_ns,6.66
xru_150,power_mw,39.142
xru_150,setup_slack_ns,0.215636
xru_150,synth_cells,34724
xru_150,timed_endpoints,30432
xru_150,wire_length_um,3.19301e+06
xru_b,bench_compared_mbps,8963
xru_b,bench_cycles,4519
xru_b,bench_full_end_ns,28078
xru_b,bench_full_start_ns,2516.8
xru_b,bench_idle_end_ns,31980.1
xru_b,bench_idle_start_ns,28981.3
xru_b,bench_restart_commit_refusal_cycles,13
xru_b,bench_restart_failures,0
xru_b,bench_restart_skip_refusal_cycles,7
xru_b,bench_restart_wait_cycles,11
xru_b,bench_restarts_after_change,42
xru_b,bench_restarts_after_commit,84
xru_b,bench_restarts_after_start,42
xru_b,cell_area_um2,728278
xru_b,core_area_um2,3.00951e+06
xru_b,die_area_um2,3.08322e+06
xru_b,excepted_endpoints,72
xru_b,exceptions,12
xru_b,hold_slack_ns,0.076327
xru_b,max_delays_ns,7
xru_b,period_ns,7.14
xru_b,power_mw,36.5785
xru_b,setup_slack_ns,0.185022
xru_b,synth_cells,42944
xru_b,timed_endpoints,30432
xru_b,wire_length_um,3.14226e+06
xru_b_eco,bench_compared_mbps,8963
xru_b_eco,bench_cycles,4519
xru_b_eco,bench_full_end_ns,28078
xru_b_eco,bench_full_start_ns,2516.8
xru_b_eco,bench_idle_end_ns,31980.1
xru_b_eco,bench_idle_start_ns,28981.3
xru_b_eco,bench_restart_commit_refusal_cycles,13
xru_b_eco,bench_restart_failures,0
xru_b_eco,bench_restart_skip_refusal_cycles,7
xru_b_eco,bench_restart_wait_cycles,11
xru_b_eco,bench_restarts_after_change,42
xru_b_eco,bench_restarts_after_commit,84
xru_b_eco,bench_restarts_after_start,42
xru_b_eco,cell_area_um2,736461
xru_b_eco,core_area_um2,3.00951e+06
xru_b_eco,die_area_um2,3.08322e+06
xru_b_eco,excepted_endpoints,66
xru_b_eco,exceptions,12
xru_b_eco,hold_slack_ns,0.036679
xru_b_eco,max_delays_ns,7
xru_b_eco,period_ns,7.14
xru_b_eco,power_mw,37.3375
xru_b_eco,setup_slack_ns,0.361642
xru_b_eco,synth_cells,43955
xru_b_eco,timed_endpoints,30418
xru_b_eco,wire_length_um,3.21523e+06
xru_eco,bench_compared_mbps,8963
xru_eco,bench_cycles,4519
xru_eco,bench_full_end_ns,28078
xru_eco,bench_full_start_ns,2516.8
xru_eco,bench_idle_end_ns,31980.1
xru_eco,bench_idle_start_ns,28981.3
xru_eco,bench_restart_commit_refusal_cycles,13
xru_eco,bench_restart_failures,0
xru_eco,bench_restart_skip_refusal_cycles,7
xru_eco,bench_restart_wait_cycles,11
xru_eco,bench_restarts_after_change,42
xru_eco,bench_restarts_after_commit,84
xru_eco,bench_restarts_after_start,42
xru_eco,cell_area_um2,728362
xru_eco,core_area_um2,3.42169e+06
xru_eco,die_area_um2,3.50141e+06
xru_eco,excepted_endpoints,66
xru_eco,exceptions,12
xru_eco,hold_slack_ns,0.047886
xru_eco,max_delays_ns,7
xru_eco,period_ns,7.14
xru_eco,power_mw,36.9154
xru_eco,setup_slack_ns,0.360606
xru_eco,synth_cells,34891
xru_eco,timed_endpoints,30418
xru_eco,wire_length_um,3.16079e+06
