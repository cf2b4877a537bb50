name,figure,value
hiz,bench_cycles,3463
hiz,bench_hit_blocks_per_cycle,1
hiz,bench_steady_end_ns,3068
hiz,bench_steady_start_ns,1180
hiz,cell_area_um2,3573.02
hiz,core_area_um2,88702.4
hiz,die_area_um2,91455.1
hiz,excepted_endpoints,276
hiz,exceptions,14
hiz,hold_slack_ns,0.008029
hiz,max_delays_ns,5.943
hiz,period_ns,0.943
hiz,power_mw,166.629
hiz,setup_slack_ns,0.009717
hiz,synth_cells,13182
hiz,timed_endpoints,27056
hiz,wire_length_um,488004
hiz_eco1,bench_cycles,3463
hiz_eco1,bench_hit_blocks_per_cycle,1
hiz_eco1,bench_steady_end_ns,3068
hiz_eco1,bench_steady_start_ns,1180
hiz_eco1,cell_area_um2,3562.11
hiz_eco1,core_area_um2,88702.4
hiz_eco1,die_area_um2,91455.1
hiz_eco1,excepted_endpoints,281
hiz_eco1,exceptions,14
hiz_eco1,hold_slack_ns,0.001846
hiz_eco1,max_delays_ns,5.943
hiz_eco1,period_ns,0.943
hiz_eco1,power_mw,166.612
hiz_eco1,setup_slack_ns,0.003948
hiz_eco1,synth_cells,13228
hiz_eco1,timed_endpoints,27073
hiz_eco1,wire_length_um,493212
hiz_tile,bench_cycles,3463
hiz_tile,bench_hit_blocks_per_cycle,1
hiz_tile,bench_steady_end_ns,3068
hiz_tile,bench_steady_start_ns,1180
hiz_tile,cell_area_um2,1639.83
hiz_tile,core_area_um2,2471.14
hiz_tile,die_area_um2,2704.65
hiz_tile,excepted_endpoints,0
hiz_tile,exceptions,2
hiz_tile,hold_slack_ns,0.009329
hiz_tile,period_ns,0.943
hiz_tile,power_mw,4.39173
hiz_tile,setup_slack_ns,0.006396
hiz_tile,synth_cells,12461
hiz_tile,timed_endpoints,7189
hiz_tile,wire_length_um,58871
