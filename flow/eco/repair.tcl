set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set_propagated_clock [all_clocks]
source flow/eco/changes.tcl
set block [ord::get_db_block]

# parasitics of the routed layout
# The kit has one set of extraction rules, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_OUTPUT).spef
}
set ::env(STAGE) 5_routed
source flow/common/stage_summary.tcl

# the frozen cells keep their sizes and places
# Repair may then only buffer their nets and change the cells of the patch.
set patched [dict create]
foreach name [read_names $::env(ECO_CHANGES).cells] {
  dict set patched $name 1
}
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $patched [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
set start_masters [cell_masters $block]
set start_pins [net_pins $block]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
foreach inst $frozen {
  $inst setDoNotTouch 0
}

set cells {}
dict for {name master} [cell_masters $block] {
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master} {
    lappend cells $name
  }
}
set nets {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend nets $name
  }
}
puts "repair: [llength $cells] cells added or resized, [llength $nets] nets with other pins"

if {[llength $cells] || [llength $nets]} {
  place_changed $cells $nets
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_congestion.rpt
  detailed_route -output_drc $::env(REPORTS)/5_repair_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
} else {
  global_route -end_incremental
}

set file [open $::env(REPORTS)/5_repair.txt w]
puts $file "cells added or resized [llength $cells], nets with other pins [llength $nets]"
foreach name $cells {
  puts $file "  [[[$block findInst $name] getMaster] getName] $name"
}
close $file

source flow/common/save.tcl
