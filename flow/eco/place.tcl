set ::clock_tree_built 1
source flow/common/open_corners.tcl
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
