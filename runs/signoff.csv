name,figure,value
txsched,bench_beat_rate_pct,100
txsched,bench_cycles,4149
txsched,bench_header_rate_pct,100
txsched,cell_area_um2,11864.4
txsched,core_area_um2,45458.7
txsched,die_area_um2,47370.6
txsched,excepted_endpoints,1858
txsched,exceptions,66
txsched,hold_slack_ns,0.005459
txsched,max_delays_ns,24
txsched,period_ns,1
txsched,power_mw,125.363
txsched,setup_slack_ns,0.104898
txsched,synth_cells,66362
txsched,timed_endpoints,99514
txsched,wire_length_um,746658
txsched_fast,bench_beat_rate_pct,100
txsched_fast,bench_cycles,4149
txsched_fast,bench_header_rate_pct,100
txsched_fast,cell_area_um2,11864.4
txsched_fast,core_area_um2,45458.7
txsched_fast,die_area_um2,47370.6
txsched_fast,excepted_endpoints,1858
txsched_fast,exceptions,66
txsched_fast,hold_slack_ns,0.005459
txsched_fast,max_delays_ns,23.818
txsched_fast,period_ns,0.909
txsched_fast,power_mw,132.87
txsched_fast,setup_slack_ns,0.013898
txsched_fast,synth_cells,66362
txsched_fast,timed_endpoints,99514
txsched_fast,wire_length_um,746658
txsched_late_seen,bench_beat_rate_pct,100
txsched_late_seen,bench_cycles,4149
txsched_late_seen,bench_header_rate_pct,100
txsched_late_seen,cell_area_um2,11537.9
txsched_late_seen,core_area_um2,45458.7
txsched_late_seen,die_area_um2,47370.6
txsched_late_seen,excepted_endpoints,1858
txsched_late_seen,exceptions,66
txsched_late_seen,hold_slack_ns,0.007121
txsched_late_seen,max_delays_ns,24
txsched_late_seen,period_ns,1
txsched_late_seen,power_mw,124.951
txsched_late_seen,setup_slack_ns,0.028131
txsched_late_seen,synth_cells,64178
txsched_late_seen,timed_endpoints,99214
txsched_late_seen,wire_length_um,739981
txsched_stat_clear,bench_beat_rate_pct,100
txsched_stat_clear,bench_cycles,4149
txsched_stat_clear,bench_header_rate_pct,100
txsched_stat_clear,cell_area_um2,11678.5
txsched_stat_clear,core_area_um2,45458.7
txsched_stat_clear,die_area_um2,47370.6
txsched_stat_clear,excepted_endpoints,1854
txsched_stat_clear,exceptions,66
txsched_stat_clear,hold_slack_ns,0.008804
txsched_stat_clear,max_delays_ns,24
txsched_stat_clear,period_ns,1
txsched_stat_clear,power_mw,124.802
txsched_stat_clear,setup_slack_ns,0.019968
txsched_stat_clear,synth_cells,64053
txsched_stat_clear,timed_endpoints,99208
txsched_stat_clear,wire_length_um,730000
