source flow/common/open.tcl
source flow/slice/regions.tcl

# first placement, which orders the scan chains
global_placement -density $::env(PLACE_DENSITY)
source flow/common/scan_stitch.tcl

# the spare islands' sites, reserved ahead of the timing-driven placement
# where SPARE_PLACEMENT is early, and topped up once the registers are
# legalized
if {$::env(SPARE_PLACEMENT) eq "early"} {
  source flow/common/spares.tcl
}

# timing-driven placement and repair
# Where SPARE_PLACEMENT is free, the islands take the free sites of the
# legalized placement ahead of repair, whose buffers are then legalized
# around them; the last call tops them up for registers that repair moved.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {$::env(SPARE_PLACEMENT) eq "free"} {
  detailed_placement
  source flow/common/spares.tcl
}
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
source flow/common/spares.tcl
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/4_place_setup_registers.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
source flow/common/summary.tcl

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save.tcl
