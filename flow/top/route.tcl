set ::clock_tree_built 1
source flow/top/open_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# global route, which stops on overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/6_congestion.rpt -verbose

# repair on the global routes, hold with scan_en free as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# no padding of ends that meet the margin, as after the tree
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
set ::env(STAGE) 6_global_route
source flow/common/stage_summary.tcl

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

source flow/common/save.tcl
