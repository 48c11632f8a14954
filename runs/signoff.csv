name,figure,value
htf_tile,bench_latency_cycles,37
htf_tile,bench_slice_cycles,16
htf_tile,cell_area_um2,357974
htf_tile,core_area_um2,556867
htf_tile,die_area_um2,590419
htf_tile,excepted_endpoints,0
htf_tile,exceptions,4
htf_tile,hold_slack_ns,0.050589
htf_tile,period_ns,7.5
htf_tile,power_mw,10.6492
htf_tile,setup_slack_ns,0.025548
htf_tile,synth_cells,22027
htf_tile,timed_endpoints,13420
htf_tile,wire_length_um,908825
