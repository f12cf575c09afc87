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
