foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# cells that linked to no Liberty cell
# Cells without pins, such as taps, become empty boxes and are left alone.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -of_objects $cell]]} {
    puts "no Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
    incr unlinked
  }
}

# parasitics, the top's and each block instance's own
read_spef $::env(FLAT_SPEF)
foreach {module spef} $::env(FLAT_BLOCKS) {
  foreach cell [get_cells -filter "ref_name == $module" *] {
    read_spef -path [get_full_name $cell] $spef
  }
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# drivers of loaded nets that got no parasitics
# Unread outputs, such as unused macro data bits, have no wire and are left alone.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  if {[regexp {^\s*$|^Found } $line]} continue
  set driver [get_pins -quiet [lindex $line 0]]
  if {![llength $driver]} {
    set driver [get_ports -quiet [lindex $line 0]]
  }
  if {![llength $driver]} {
    puts "no parasitics: [lindex $line 0]"
    incr unannotated
    continue
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -of_objects $net]]} {
    puts "no parasitics: [get_full_name $net]"
    incr unannotated
  }
}

# paths between registers and macros, across both levels, and port paths
# The ports count from the SDC's mean clock arrival, which in one flat session
# covers the registers of both levels, as the block's port budgets do.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set starts [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "direction == input && name == clk"]]
set ends [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input && name != clk"]]

set result $::env(FLAT_RESULT)
report_checks -path_delay max -from $starts -to $ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $result.setup.rpt
report_checks -path_delay min -from $starts -to $ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $result.hold.rpt
# the worst 50 setup paths of each group, for sorting by class (scripts/path_classes.py)
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout input_pin} -digits 1 > $result.worst.rpt
report_checks -path_delay min_max -from [all_inputs] -group_path_count 5 -digits 1 > $result.ports.rpt
report_checks -path_delay min_max -to [all_outputs] -group_path_count 5 -digits 1 >> $result.ports.rpt

proc worst_slack_of {side args} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# slew on the clock network, where the SDC limits it
# The limit is read from the SDC's set_max_transition -clock_path, in ps.
set limit ""
set file [open $::env(FLAT_SDC)]
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} [read $file] -> limit
close $file
set clock_slew ""
set over 0
if {$limit ne ""} {
  set clock_slew 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    set clock_slew [expr {max($clock_slew, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
}

# The slacks are in the libraries' unit, ps.
set inner_setup [worst_slack_of max -from $starts -to $ends]
set inner_hold [worst_slack_of min -from $starts -to $ends]
set input_setup [worst_slack_of max -from [all_inputs]]
set input_hold [worst_slack_of min -from [all_inputs]]
set output_setup [worst_slack_of max -to [all_outputs]]
set output_hold [worst_slack_of min -to [all_outputs]]
set setup [worst_slack -max]
set hold [worst_slack -min]
set lines [list \
  "mode $::env(FLAT_MODE)" \
  "corner $::env(FLAT_CORNER)" \
  [format "setup_slack_ns %.4f" [expr {$setup / 1000}]] \
  [format "hold_slack_ns %.4f" [expr {$hold / 1000}]] \
  [format "register_setup_slack_ns %.4f" [expr {$inner_setup / 1000}]] \
  [format "register_hold_slack_ns %.4f" [expr {$inner_hold / 1000}]] \
  [format "input_setup_slack_ns %.4f" [expr {$input_setup / 1000}]] \
  [format "input_hold_slack_ns %.4f" [expr {$input_hold / 1000}]] \
  [format "output_setup_slack_ns %.4f" [expr {$output_setup / 1000}]] \
  [format "output_hold_slack_ns %.4f" [expr {$output_hold / 1000}]] \
  "registers [llength [all_registers]]" \
  "unlinked_cells $unlinked" \
  "unannotated_nets $unannotated"]
if {$limit ne ""} {
  lappend lines "clock_slew_limit_ps $limit" [format "clock_slew_ps %.1f" $clock_slew] "clock_slew_over $over"
}

# clk's mean arrival, midway between early and late as the SDC's reference
# takes it, over the registers of both levels, over the top's own and over
# the pull inputs' registers. Budgets derives from these how far ahead of the
# top's own mean the top's constraints hold the pull inputs.
if {$::env(FLAT_MODE) eq "func" && [llength [get_cells -quiet u_slice*]]} {
  set sinks [lindex [dict values [::clock_arrival::sinks clk]] 0]
  if {![dict size $sinks]} {
    puts "no clk register arrival found"
    exit 1
  }
  set sums [dict create block 0.0 top 0.0 pull 0.0]
  set counts [dict create block 0 top 0 pull 0]
  dict for {pin time} $sinks {
    set name [get_full_name $pin]
    set groups [list block]
    if {![string match u_slice* $name]} {
      lappend groups top
    }
    if {[string match u_dispatcher.pull_* $name]} {
      lappend groups pull
    }
    foreach group $groups {
      dict set sums $group [expr {[dict get $sums $group] + $time}]
      dict incr counts $group
    }
  }
  foreach group {block top pull} {
    if {![dict get $counts $group]} {
      puts "no clk register in the $group group"
      exit 1
    }
    lappend lines [format "clock_mean_%s_ps %.1f" $group [expr {[dict get $sums $group] / [dict get $counts $group]}]]
    lappend lines "clock_registers_$group [dict get $counts $group]"
  }
}
set file [open $result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$setup < 0 || $hold < 0 || $unlinked || $unannotated || $over} {
  puts "flat timing fails in $::env(FLAT_MODE) at the $::env(FLAT_CORNER) corner"
  exit 1
}
