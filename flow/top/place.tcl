source flow/common/open.tcl

# pull and grant port flops in the strip along the east edge
# The ports have 440 ps inside, so their flops sit next to the pins with no
# logic between. A region keeps them there, since their slack alone would let
# the placer pull them into the dispatcher.
proc port_flops {port} {
  set found {}
  set nets [list [$port getNet]]
  set input [expr {[$port getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
        set next [$inst findITerm [expr {$input ? "Y" : "A"}]]
        lappend nets [$next getNet]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set table_box [$inst getBBox]
  }
}
set region [odb::dbRegion_create $block east_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$table_box xMax] + [ord::microns_to_dbu $::env(TOP_MACRO_HALO)]}] [$table_box yMin] \
  [[$block getCoreArea] xMax] [$table_box yMax]
set port_flops {}
foreach port [$block getBTerms] {
  if {[regexp {^(pull_|grant_)} [$port getName]]} {
    foreach flop [port_flops $port] {
      if {$flop ni $port_flops} {
        $region addInst $flop
        lappend port_flops $flop
      }
    }
  }
}
puts "east port flops: [llength $port_flops]"

# first placement, which orders the scan chains
global_placement -density $::env(TOP_PLACE_DENSITY)
source flow/top/scan_stitch.tcl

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
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
if {$::env(SPARE_PLACEMENT) eq "free"} {
  detailed_placement
  source flow/common/spares.tcl
}
estimate_parasitics -placement
buffer_ports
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
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/4_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
source flow/common/summary.tcl

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save.tcl
