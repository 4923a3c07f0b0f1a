name,figure,value
txsched,bench_beat_rate_pct,100
txsched,bench_cycles,4149
txsched,bench_header_rate_pct,100
txsched,cell_area_um2,11667.9
txsched,core_area_um2,45458.7
txsched,die_area_um2,47370.6
txsched,excepted_endpoints,1214
txsched,exceptions,66
txsched,hold_slack_ns,0.010717
txsched,max_delays_ns,24
txsched,period_ns,1
txsched,power_mw,124.79
txsched,setup_slack_ns,0.017901
txsched,synth_cells,63946
txsched,timed_endpoints,99208
txsched,wire_length_um,726257
