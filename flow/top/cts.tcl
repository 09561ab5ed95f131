source flow/top/open_corners.tcl

# clock wires priced on M5
# The platform's clock estimate is 51 ohm/um, and M5, where the trunks run,
# has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# east port strip released
# The tree builder keeps its buffers out of placement regions. The region has
# served its purpose once the port flops are placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# memory clock pins off the tree
# The tree builder puts memories and slices on one macro tree, which clocks
# the memories well before the registers. The memories are taken off here and
# hung on the register tree once it stands. The slices stay, and the tree
# meets their clock pins early by the insertion delay of their views.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(TOP_MACROS)} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr root_only \
  {*}$::env(CTS_TOOL_ARGS)

# each memory on a buffer of its own, fed from the ungated tree
# A memory clock pin loads as much as 40 register pins, so each memory gets a
# buffer beside its pin. The walk goes from the clock port through buffers
# alone, so that no memory lands behind a clock gate.
proc ungated_nets {} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend found $net
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# mean of the registers at the slow corner, which the memories aim at
set ::clock_tree_built 1
estimate_parasitics -placement
set pins [dict get [::clock_arrival::sinks clk] slow]
set pins [dict filter $pins script {pin time} {expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}}]
set mean [::clock_arrival::mean $pins]

# Up to 24 nets of the tree, within 100 um of the nearest, are tried in turn
# as the buffer's input, and the one that clocks the memory nearest its aim is
# kept. The aim is TOP_MEMORY_CLOCK_OFFSET from the registers' mean at the
# slow corner: an early memory clock meets part of the memories' 50 ps input
# hold in the tree, and gives that time to the paths out of the memories. The
# nearest leaf alone clocked the worker table 38 ps late on one placement and
# 158 ps early on another.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets [ungated_nets]
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] -> pin_x pin_y
  set ranked {}
  foreach net $nets {
    set distance {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    lappend ranked [list [tcl::mathfunc::min {*}$distance] $net]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set reach [expr {[lindex $ranked 0 0] + 100 * $dbu}]
  set near {}
  foreach candidate [lrange $ranked 0 23] {
    if {[lindex $candidate 0] <= $reach} {
      lappend near $candidate
    }
  }

  set inst [$pin getInst]
  set name [$inst getName]
  $pin connect [lindex $near 0 1]
  set side [expr {$pin_x < [[$inst getBBox] xCenter] ? -1 : 1}]
  set x [expr {double($pin_x) / $dbu + $side * ($::env(TOP_MACRO_HALO) + 0.5)}]
  set y [expr {double($pin_y) / $dbu}]
  set leaf [net_driver [lindex $near 0 1]]
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name clkbuf_memory -net_name clknet_memory
  set input [[net_driver [$pin getNet]] findITerm A]

  set best {}
  foreach candidate $near {
    lassign $candidate distance net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[slow_arrival [get_pins $name/clk]] - $mean - $::env(MEMORY_CLOCK_OFFSET)}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $net $distance]
    }
    if {abs($offset) < 5} break
  }
  lassign $best offset net distance
  $input disconnect
  $input connect $net
  puts [format "memory clock: %s fed from %s, %.1f um apart, %+.1f ps from its aim" \
    $name [[net_driver $net] getName] [expr {double($distance) / $dbu}] $offset]

  # repeaters where every near net is early
  # Each one goes halfway between the memory's buffer and the cell that
  # drives it, which also splits the long wire.
  set buffer [net_driver [$pin getNet]]
  for {set count 0} {$offset < -15 && $count < 6} {incr count} {
    set driver [net_driver [[$buffer findITerm A] getNet]]
    lassign [$driver getLocation] from_x from_y
    lassign [$buffer getLocation] to_x to_y
    set x [expr {($from_x + $to_x) / 2.0 / $dbu}]
    set y [expr {($from_y + $to_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins [get_pins [$buffer getName]/A] \
      -location [list $x $y] -buffer_name clkbuf_memory -net_name clknet_memory
    estimate_parasitics -placement
    set offset [expr {[slow_arrival [get_pins $name/clk]] - $mean - $::env(MEMORY_CLOCK_OFFSET)}]
    puts [format "memory clock: %s with %d repeaters, %+.1f ps from its aim" $name [expr {$count + 1}] $offset]
  }
}
source flow/common/scan_restitch.tcl
global_connect
detailed_placement

# spare flops kept from repair, now that the tree holds them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets against the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# setup at both corners in the functional mode
estimate_parasitics -placement
source flow/common/port_hold.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# hold with scan_en free
# Without the functional mode's case analysis the shift paths along the
# chains get hold repair too. The paths from scan_en itself leave setup
# unchecked meanwhile: the functional budget of scan_en into the slices
# leaves the top no time, and hold repair would not touch them otherwise. In
# the shift mode they have 10 ns. The scan_en tree gets its slew repair here,
# since the functional mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Ends that meet the margin get no more padding, as in the slice.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS)
report_cts -out_file $reports/5_cts_tree.rpt
report_clock_skew -include_internal_latency > $reports/5_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/5_cts_latency.rpt
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
set ::env(STAGE) 5_cts
source flow/top/clock_summary.tcl
source flow/common/stage_summary.tcl

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save.tcl
