set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set_propagated_clock [all_clocks]
source flow/eco/changes.tcl

# new and resized cells only, then their nets
global_route -start_incremental
place_changed [read_names $::env(ECO_CHANGES).cells] [read_names $::env(ECO_CHANGES).nets]
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/3_congestion.rpt

estimate_parasitics -global_routing
set ::env(STAGE) 3_place
source flow/common/stage_summary.tcl

source flow/common/save.tcl
