name,figure,value
xru,bench_compared_mbps,8963
xru,bench_cycles,4516
xru,bench_full_end_ns,28049.5
xru,bench_full_start_ns,2488.3
xru,bench_idle_end_ns,31958.6
xru,bench_idle_start_ns,28959.8
xru,cell_area_um2,757053
xru,core_area_um2,3.42169e+06
xru,die_area_um2,3.50141e+06
xru,excepted_endpoints,66
xru,exceptions,12
xru,hold_slack_ns,0.052673
xru,max_delays_ns,7
xru,period_ns,7.14
xru,power_mw,43.4144
xru,setup_slack_ns,0.828881
xru,synth_cells,35139
xru,timed_endpoints,30418
xru,wire_length_um,3.09319e+06
xru_b,bench_compared_mbps,8963
xru_b,bench_cycles,4516
xru_b,bench_full_end_ns,28049.5
xru_b,bench_full_start_ns,2488.3
xru_b,bench_idle_end_ns,31958.6
xru_b,bench_idle_start_ns,28959.8
xru_b,cell_area_um2,763211
xru_b,core_area_um2,2.99406e+06
xru_b,die_area_um2,3.06754e+06
xru_b,excepted_endpoints,66
xru_b,exceptions,12
xru_b,hold_slack_ns,0.022917
xru_b,max_delays_ns,7
xru_b,period_ns,7.14
xru_b,power_mw,43.2396
xru_b,setup_slack_ns,0.818174
xru_b,synth_cells,45683
xru_b,timed_endpoints,30418
xru_b,wire_length_um,3.11452e+06
