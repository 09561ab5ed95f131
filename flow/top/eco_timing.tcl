set ::clock_tree_built 1
source flow/top/open_corners.tcl
set_propagated_clock [all_clocks]

# the frozen top's own parasitics, one file per corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_SPEF_PREFIX)_$corner.spef
}

# paths on the patched slice views
set reports $::env(ECO_REPORTS)
set lines {}
set missed 0
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/eco_hold_$corner.rpt
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  lappend lines [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr missed
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set file [open $::env(STAGE_OUTPUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# A miss here needs an ECO round on the top's routed database, which the
# frozen top has not needed so far.
if {$missed} {
  puts "the frozen top misses timing on the patched slice views"
  exit 1
}
