# The last setup misses of a routed database, mended by threshold voltage
# alone. On the extracted wires at the slow corner, each logic cell on a path
# whose slack is under VT_ECO_MARGIN takes its SLVT twin, which has the same
# footprint, pins and pin shapes, so that no wire, site or metal changes.
# Flops, the clock network, cells under dont_touch and the spare pool keep
# their cells. A round that leaves the fast corner's hold under zero, or
# under where it started, is taken back. The stage writes the swaps it made
# and the slacks before and after.
set ::clock_tree_built 1
source $::env(OPEN_CORNERS)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, which every corner reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(STAGE_OUTPUT)_extracted.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(VT_ECO_MARGIN)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc vt_twin {inst} {
  global db
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  set twin [$db findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

proc vt_candidates {ends} {
  global block
  set found {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[vt_twin $inst] ne "NULL" && $inst ni $found} {
        lappend found $inst
      }
    }
  }
  return $found
}

set setup_before [worst_slack -corner $slow -max]
set hold_before [worst_slack -corner $fast -min]
set hold_floor [expr {min(0.0, $hold_before)}]
set swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -corner $slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} break
  set round_swaps {}
  foreach inst [vt_candidates $ends] {
    set old [[$inst getMaster] getName]
    $inst swapMaster [vt_twin $inst]
    lappend round_swaps [list $inst $old]
  }
  if {![llength $round_swaps]} break
  if {[worst_slack -corner $fast -min] < $hold_floor} {
    foreach swap $round_swaps {
      lassign $swap inst old
      $inst swapMaster [$db findMaster $old]
    }
    puts "vt eco: round $round taken back, it broke hold at $fast"
    break
  }
  foreach swap $round_swaps {
    lassign $swap inst old
    lappend swaps [list [$inst getName] $old [[$inst getMaster] getName]]
  }
}
set setup_after [worst_slack -corner $slow -max]
set hold_after [worst_slack -corner $fast -min]

set lines [list [format "setup at %s: %.1f ps before, %.1f ps after; hold at %s: %.1f ps before, %.1f ps after" \
  $slow $setup_before $setup_after $fast $hold_before $hold_after] "cells swapped to SLVT: [llength $swaps]"]
foreach swap $swaps {
  lappend lines [join $swap "  "]
}
set file [open $::env(REPORTS)/6_vt_eco.txt w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 1] \n]
file delete $spef

source flow/common/save.tcl
