name,figure,value
htf_tile,bench_latency_cycles,37
htf_tile,bench_slice_cycles,16
htf_tile,cell_area_um2,357985
htf_tile,core_area_um2,556437
htf_tile,die_area_um2,589978
htf_tile,excepted_endpoints,0
htf_tile,exceptions,4
htf_tile,hold_slack_ns,0.014581
htf_tile,period_ns,7.5
htf_tile,power_mw,10.6039
htf_tile,setup_slack_ns,-0.220756
htf_tile,synth_cells,21965
htf_tile,timed_endpoints,13416
htf_tile,wire_length_um,962273
