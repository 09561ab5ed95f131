source flow/common/open_corners.tcl

# clock wires priced on M5
# The platform's clock estimate is 51 ohm/um, and M5, where the trunks run,
# has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# edge strips released
# The tree builder keeps its buffers out of placement regions, which left the
# leaf buffers of the strips' registers up to 47 um away from them. The
# regions have served their purpose once the cells are placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# macro clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well
# before the registers. They are taken off here and hung on the register tree
# once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr root_only \
  {*}$::env(CTS_TOOL_ARGS)

# each macro beside the nearest ungated leaf buffer
# A macro clock pin loads as much as 40 register pins, so each macro gets a
# buffer of its own, of the leaf's size. The walk goes from the clock port
# through buffers alone, so that no memory lands behind a clock gate. The
# buffer hangs MACRO_CLOCK_LIFT levels above the net that feeds that leaf:
# the memories' inputs need 50 ps of hold, and an earlier clock meets much of
# it in the tree, which also gives time to the paths out of the memories.
proc ungated_leaves {} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers} {
      lappend found $driver
    }
  }
  return $found
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves [ungated_leaves]
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 0
  foreach driver $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set inst [$pin getInst]
  set name [$inst getName]
  set net [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(MACRO_CLOCK_LIFT)} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  $pin connect $net
  set side [expr {$pin_x < [[$inst getBBox] xCenter] ? -1 : 1}]
  set x [expr {double($pin_x) / $dbu + $side * ($::env(MACRO_HALO) + 0.5)}]
  set y [expr {double($pin_y) / $dbu}]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts [format "macro clock: %s beside %s, %.1f um apart" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

source flow/common/scan_restitch.tcl

# a buffer before each scan output
# Stitching after placement left some chains ending on a flop that drives its
# port directly, and every switching port needs a buffer.
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set driver [lindex [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == output"] 0]
  if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name [string map {[ _ ] {}} [$port getName]]_buffer -net_name [string map {[ _ ] {}} [$port getName]]_chain
  }
}
# a buffer after each input that meets logic
# The slice's inputs go straight to port registers, but rst_n also ends the
# request port's ready a cycle ahead of the slice's reset register.
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${name}_buffer \
      -net_name ${name}_port
    puts "input buffer: [$port getName]"
  }
}
global_connect
detailed_placement

# spare flops kept from repair, now that the tree holds them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
source flow/common/port_hold.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
# Ends that meet the margin get no more padding. The repair otherwise pads
# them against coupling, which sign-off does not count, and that took 500
# buffers at global routing.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS)
report_cts -out_file $reports/5_cts_tree.rpt
report_clock_skew > $reports/5_cts_skew.rpt
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/5_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
set ::env(STAGE) 5_cts
source flow/common/clock_summary.tcl
source flow/common/stage_summary.tcl

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save.tcl
