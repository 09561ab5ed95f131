set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS)/4_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

source flow/common/save.tcl
