name,figure,value
weiser_cte,bench_burst_latency,183
weiser_cte,bench_correction_latency,8
weiser_cte,bench_cycles,8845
weiser_cte,bench_record_rate,1
weiser_cte,bench_snapshot_cycles,511.9
weiser_cte,cell_area_um2,13253.1
weiser_cte,core_area_um2,27154.3
weiser_cte,die_area_um2,27891.1
weiser_cte,excepted_endpoints,4
weiser_cte,exceptions,3
weiser_cte,hold_slack_ns,0.006841
weiser_cte,max_delays_ns,0.888
weiser_cte,period_ns,0.888
weiser_cte,power_mw,55.7752
weiser_cte,setup_slack_ns,0.024966
weiser_cte,synth_cells,73654
weiser_cte,timed_endpoints,62230
weiser_cte,wire_length_um,533369
