set ::clock_tree_built 1
source flow/common/open_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# global route, which stops on overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/6_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
# no padding of ends that meet the margin, as after the tree
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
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
