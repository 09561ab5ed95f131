# The worst setup paths of a placed database at the slow corner, one per
# endpoint, for sorting by class (scripts/path_classes.py). Wires are
# placement's estimate. The clocks are ideal until the tree stands, and
# propagated where PATH_CLOCKS is "propagated".
source flow/common/open.tcl
if {$::env(PATH_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(PATH_CLOCKS) ne "ideal"} {
  error "PATH_CLOCKS is ideal or propagated, not $::env(PATH_CLOCKS)"
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout input_pin} -digits 1 > $::env(PATH_REPORT)
