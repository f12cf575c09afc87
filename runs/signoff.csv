name,figure,value
xru,bench_compared_mbps,8963
xru,bench_cycles,4516
xru,bench_full_end_ns,28049.5
xru,bench_full_start_ns,2488.3
xru,bench_idle_end_ns,31958.6
xru,bench_idle_start_ns,28959.8
xru,cell_area_um2,753484
xru,core_area_um2,3.33589e+06
xru,die_area_um2,3.41462e+06
xru,excepted_endpoints,66
xru,exceptions,12
xru,hold_slack_ns,0.024204
xru,max_delays_ns,7
xru,period_ns,7.14
xru,power_mw,42.4823
xru,setup_slack_ns,0.73118
xru,synth_cells,35139
xru,timed_endpoints,30418
xru,wire_length_um,2.88086e+06
