set ::clock_tree_built 1
source flow/top/open_corners.tcl
set_propagated_clock [all_clocks]

# fill every row, taps kept
# A metal-only change keeps the base's fill.
if {![info exists ::env(KEEP_FILL)]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# final views, before extraction
source flow/common/save.tcl
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUTPUT).v

# parasitics, one file per corner
# The kit has one set of extraction rules, so the corners share the extraction
# and each reads it under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner [concat $::env(CORNERS) typical] {
  write_spef $::env(STAGE_OUTPUT)_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_OUTPUT)_$corner.spef
}

# reports on the extracted layout
set reports $::env(REPORTS)
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/7_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/7_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_clock_skew -include_internal_latency > $reports/7_final_skew.rpt
report_clock_latency -include_internal_latency > $reports/7_final_latency.rpt
set ::env(STAGE) 7_final
source flow/top/clock_summary.tcl
source flow/common/stage_summary.tcl

# supply drop at the slow corner, fed at the sign-off bump points
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set file [open $::env(BUMPS)]
set bumps [read $file]
close $file
foreach net {VDD VSS} volts {0.63 0.0} {
  regexp [string map [list NET $net] {sources\.NET = \[(.*?)\n\]}] $bumps -> points
  set lines {}
  foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    lappend lines "$x, $y, 1.6, $volts"
  }
  set sources $::env(STAGE_OUTPUT)_$net.vsrc
  set out [open $sources w]
  puts $out [join $lines \n]
  close $out
  analyze_power_grid -net $net -corner slow -vsrc $sources
}
