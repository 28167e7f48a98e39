name,figure,value
cluster,bench_cycles,2821
cluster,bench_events_per_cycle,8
cluster,bench_firing_rate,7.08
cluster,bench_spikes,1450
cluster,bench_step_cycles,566.5
cluster,bench_updates_per_cycle,8
cluster,cell_area_um2,5233.75
cluster,core_area_um2,204800
cluster,die_area_um2,206760
cluster,excepted_endpoints,360
cluster,exceptions,18
cluster,hold_slack_ns,0.010017
cluster,max_delays_ns,0.833
cluster,period_ns,0.833
cluster,power_mw,621.212
cluster,setup_slack_ns,0.038286
cluster,synth_cells,28166
cluster,timed_endpoints,28650
cluster,wire_length_um,359974
cluster-eco3,bench_cycles,3056
cluster-eco3,bench_events_per_cycle,8
cluster-eco3,bench_step_cycles,606.5
cluster-eco3,bench_updates_per_cycle,8
cluster-eco3,cell_area_um2,5250.42
cluster-eco3,core_area_um2,204800
cluster-eco3,die_area_um2,206760
cluster-eco3,excepted_endpoints,360
cluster-eco3,exceptions,18
cluster-eco3,hold_slack_ns,0.00682
cluster-eco3,max_delays_ns,0.833
cluster-eco3,period_ns,0.833
cluster-eco3,power_mw,622.69
cluster-eco3,setup_slack_ns,0.025049
cluster-eco3,synth_cells,27889
cluster-eco3,timed_endpoints,28650
cluster-eco3,wire_length_um,384302
tile,bench_cycles,2821
tile,bench_events_per_cycle,8
tile,bench_firing_rate,7.08
tile,bench_spikes,1450
tile,bench_step_cycles,566.5
tile,bench_updates_per_cycle,8
tile,cell_area_um2,13093.3
tile,core_area_um2,38257.9
tile,die_area_um2,43339.3
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.007397
tile,period_ns,0.833
tile,power_mw,151.302
tile,setup_slack_ns,0.009793
tile,synth_cells,76554
tile,timed_endpoints,60434
tile,wire_length_um,891746
