name,figure,value
sched_slice,bench_enqueue_mps,400
sched_slice,bench_grant_mps,400
sched_slice,bench_grant_polled_mps,391.4
sched_slice,bench_pull_to_grant_cycles,11
sched_slice,bench_slice_grant_mps,400
sched_slice,cell_area_um2,3250.68
sched_slice,core_area_um2,15332.5
sched_slice,die_area_um2,15899.8
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.004409
sched_slice,period_ns,1.25
sched_slice,power_mw,51.8613
sched_slice,setup_slack_ns,0.065284
sched_slice,synth_cells,19011
sched_slice,timed_endpoints,20207
sched_slice,wire_length_um,219494
sched_slice_900,bench_enqueue_mps,450
sched_slice_900,bench_grant_mps,450
sched_slice_900,bench_grant_polled_mps,441.7
sched_slice_900,bench_pull_to_grant_cycles,11
sched_slice_900,bench_slice_grant_mps,450
sched_slice_900,cell_area_um2,3279.61
sched_slice_900,core_area_um2,15449.1
sched_slice_900,die_area_um2,16019.1
sched_slice_900,excepted_endpoints,0
sched_slice_900,exceptions,1
sched_slice_900,hold_slack_ns,0.004131
sched_slice_900,period_ns,1.111
sched_slice_900,power_mw,58.3596
sched_slice_900,setup_slack_ns,0.077246
sched_slice_900,synth_cells,19939
sched_slice_900,timed_endpoints,20213
sched_slice_900,wire_length_um,229923
sched_top,bench_enqueue_mps,400
sched_top,bench_grant_mps,400
sched_top,bench_grant_polled_mps,391.4
sched_top,bench_pull_to_grant_cycles,11
sched_top,bench_slice_grant_mps,400
sched_top,cell_area_um2,2066.44
sched_top,core_area_um2,120002
sched_top,die_area_um2,121516
sched_top,excepted_endpoints,344
sched_top,exceptions,14
sched_top,hold_slack_ns,0.004208
sched_top,max_delays_ns,1.25
sched_top,period_ns,1.25
sched_top,power_mw,224.924
sched_top,setup_slack_ns,0.016623
sched_top,synth_cells,8082
sched_top,timed_endpoints,15476
sched_top,wire_length_um,180445
sched_top_900,bench_enqueue_mps,450
sched_top_900,bench_grant_mps,450
sched_top_900,bench_grant_polled_mps,441.7
sched_top_900,bench_pull_to_grant_cycles,11
sched_top_900,bench_slice_grant_mps,450
sched_top_900,cell_area_um2,2041.16
sched_top_900,core_area_um2,120002
sched_top_900,die_area_um2,121516
sched_top_900,excepted_endpoints,344
sched_top_900,exceptions,14
sched_top_900,hold_slack_ns,0.007006
sched_top_900,max_delays_ns,1.111
sched_top_900,period_ns,1.111
sched_top_900,power_mw,252.961
sched_top_900,setup_slack_ns,0.002501
sched_top_900,synth_cells,8118
sched_top_900,timed_endpoints,15470
sched_top_900,wire_length_um,191556
