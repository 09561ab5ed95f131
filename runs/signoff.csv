name,figure,value
sched_slice,cell_area_um2,3407.35
sched_slice,core_area_um2,14871.3
sched_slice,die_area_um2,15427.4
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.008443
sched_slice,period_ns,1.25
sched_slice,setup_slack_ns,0.098069
sched_slice,synth_cells,18879
sched_slice,timed_endpoints,20194
sched_slice,wire_length_um,212258
