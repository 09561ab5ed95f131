name,figure,value
sched_slice,bench_enqueue_mps,400
sched_slice,bench_grant_mps,400
sched_slice,bench_grant_polled_mps,391.4
sched_slice,bench_pull_to_grant_cycles,11
sched_slice,bench_slice_grant_mps,400
sched_slice,cell_area_um2,3185.13
sched_slice,core_area_um2,15298.5
sched_slice,die_area_um2,15864.9
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.005164
sched_slice,period_ns,1.25
sched_slice,power_mw,51.6888
sched_slice,setup_slack_ns,0.086091
sched_slice,synth_cells,18879
sched_slice,timed_endpoints,20260
sched_slice,wire_length_um,219218
sched_slice_900,bench_enqueue_mps,450
sched_slice_900,bench_grant_mps,450
sched_slice_900,bench_grant_polled_mps,441.7
sched_slice_900,bench_pull_to_grant_cycles,11
sched_slice_900,bench_slice_grant_mps,450
sched_slice_900,cell_area_um2,3182.13
sched_slice_900,core_area_um2,15298.5
sched_slice_900,die_area_um2,15864.9
sched_slice_900,excepted_endpoints,0
sched_slice_900,exceptions,1
sched_slice_900,hold_slack_ns,0.006422
sched_slice_900,period_ns,1.111
sched_slice_900,power_mw,58.0797
sched_slice_900,setup_slack_ns,0.026543
sched_slice_900,synth_cells,18621
sched_slice_900,timed_endpoints,20213
sched_slice_900,wire_length_um,211176
sched_top,bench_enqueue_mps,400
sched_top,bench_grant_mps,400
sched_top,bench_grant_polled_mps,391.4
sched_top,bench_pull_to_grant_cycles,11
sched_top,bench_slice_grant_mps,400
sched_top,cell_area_um2,2071.45
sched_top,core_area_um2,120002
sched_top,die_area_um2,121516
sched_top,excepted_endpoints,340
sched_top,exceptions,14
sched_top,hold_slack_ns,0.008083
sched_top,max_delays_ns,1.25
sched_top,period_ns,1.25
sched_top,power_mw,224.232
sched_top,setup_slack_ns,0.022494
sched_top,synth_cells,8056
sched_top,timed_endpoints,15464
sched_top,wire_length_um,188912
sched_top_900,bench_enqueue_mps,450
sched_top_900,bench_grant_mps,450
sched_top_900,bench_grant_polled_mps,441.7
sched_top_900,bench_pull_to_grant_cycles,11
sched_top_900,bench_slice_grant_mps,450
sched_top_900,cell_area_um2,2090.48
sched_top_900,core_area_um2,120002
sched_top_900,die_area_um2,121516
sched_top_900,excepted_endpoints,344
sched_top_900,exceptions,14
sched_top_900,hold_slack_ns,0.002712
sched_top_900,max_delays_ns,1.111
sched_top_900,period_ns,1.111
sched_top_900,power_mw,251.982
sched_top_900,setup_slack_ns,0.040571
sched_top_900,synth_cells,8155
sched_top_900,timed_endpoints,15478
sched_top_900,wire_length_um,190190
