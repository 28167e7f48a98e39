name,figure,value
cluster,bench_cycles,3056
cluster,bench_events_per_cycle,8
cluster,bench_step_cycles,606.5
cluster,bench_updates_per_cycle,8
cluster,cell_area_um2,5138.05
cluster,core_area_um2,204800
cluster,die_area_um2,206760
cluster,excepted_endpoints,360
cluster,exceptions,18
cluster,hold_slack_ns,0.006654
cluster,max_delays_ns,0.833
cluster,period_ns,0.833
cluster,power_mw,620.583
cluster,setup_slack_ns,0.029723
cluster,synth_cells,28040
cluster,timed_endpoints,28642
cluster,wire_length_um,372325
cluster-eco1,bench_cycles,3056
cluster-eco1,bench_events_per_cycle,8
cluster-eco1,bench_step_cycles,606.5
cluster-eco1,bench_updates_per_cycle,8
cluster-eco1,cell_area_um2,5141.05
cluster-eco1,core_area_um2,204800
cluster-eco1,die_area_um2,206760
cluster-eco1,excepted_endpoints,360
cluster-eco1,exceptions,18
cluster-eco1,hold_slack_ns,0.012587
cluster-eco1,max_delays_ns,0.833
cluster-eco1,period_ns,0.833
cluster-eco1,power_mw,620.587
cluster-eco1,setup_slack_ns,0.030762
cluster-eco1,synth_cells,28276
cluster-eco1,timed_endpoints,28650
cluster-eco1,wire_length_um,375820
cluster-eco2,bench_cycles,3056
cluster-eco2,bench_events_per_cycle,8
cluster-eco2,bench_step_cycles,606.5
cluster-eco2,bench_updates_per_cycle,8
cluster-eco2,cell_area_um2,5141.05
cluster-eco2,core_area_um2,204800
cluster-eco2,die_area_um2,206760
cluster-eco2,excepted_endpoints,360
cluster-eco2,exceptions,18
cluster-eco2,hold_slack_ns,0.012587
cluster-eco2,max_delays_ns,0.833
cluster-eco2,period_ns,0.833
cluster-eco2,power_mw,620.584
cluster-eco2,setup_slack_ns,0.030762
cluster-eco2,synth_cells,28276
cluster-eco2,timed_endpoints,28650
cluster-eco2,wire_length_um,375820
tile,bench_cycles,3056
tile,bench_events_per_cycle,8
tile,bench_step_cycles,606.5
tile,bench_updates_per_cycle,8
tile,cell_area_um2,13018.7
tile,core_area_um2,38257.9
tile,die_area_um2,43339.3
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.009528
tile,period_ns,0.833
tile,power_mw,151.129
tile,setup_slack_ns,0.0138
tile,synth_cells,75567
tile,timed_endpoints,59730
tile,wire_length_um,904436
tile-eco2,bench_cycles,3056
tile-eco2,bench_events_per_cycle,8
tile-eco2,bench_step_cycles,606.5
tile-eco2,bench_updates_per_cycle,8
tile-eco2,cell_area_um2,13018.7
tile-eco2,core_area_um2,38257.9
tile-eco2,die_area_um2,43339.3
tile-eco2,excepted_endpoints,0
tile-eco2,exceptions,2
tile-eco2,hold_slack_ns,0.009528
tile-eco2,period_ns,0.833
tile-eco2,power_mw,151.128
tile-eco2,setup_slack_ns,0.0138
tile-eco2,synth_cells,75567
tile-eco2,timed_endpoints,59730
tile-eco2,wire_length_um,904436
