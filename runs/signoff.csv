name,figure,value
htf_tile,bench_latency_cycles,37
htf_tile,bench_slice_cycles,16
htf_tile,cell_area_um2,363528
htf_tile,core_area_um2,556867
htf_tile,die_area_um2,590419
htf_tile,excepted_endpoints,0
htf_tile,exceptions,4
htf_tile,hold_slack_ns,0.051529
htf_tile,period_ns,7.5
htf_tile,power_mw,10.8971
htf_tile,setup_slack_ns,0.220618
htf_tile,synth_cells,22027
htf_tile,timed_endpoints,13420
htf_tile,wire_length_um,928647
serrana_htf,bench_latency_cycles,37
serrana_htf,bench_slice_cycles,16
serrana_htf,cell_area_um2,589330
serrana_htf,core_area_um2,5.44892e+06
serrana_htf,die_area_um2,5.57232e+06
serrana_htf,excepted_endpoints,666
serrana_htf,exceptions,23
serrana_htf,hold_slack_ns,0.053858
serrana_htf,max_delays_ns,47.5
serrana_htf,period_ns,7.5
serrana_htf,power_mw,110.82
serrana_htf,setup_slack_ns,0.242524
serrana_htf,synth_cells,18816
serrana_htf,timed_endpoints,22762
serrana_htf,wire_length_um,3.01394e+06
