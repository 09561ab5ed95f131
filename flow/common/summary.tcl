set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create cells 0 flops 0 taps 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set areas [dict create cells 0.0 macros 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match BUF* $name]} { dict incr counts buffers }
    switch -glob $name {
      *_75t_SL { dict incr counts SLVT }
      *_75t_R { dict incr counts RVT }
      *_75t_L { dict incr counts LVT }
    }
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

set file [open $::env(REPORTS)/4_place_summary.txt w]
puts $file [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $file [format "cells %d, %.1f um2 (flops %d, buffers %d)" [dict get $counts cells] [dict get $areas cells] \
  [dict get $counts flops] [dict get $counts buffers]]
puts $file [format "flavours LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts LVT] [dict get $counts RVT] \
  [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $file [format "taps %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts $file [format "macros %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts $file [format "utilization %.1f%%" [expr {100 * $used / $core_area}]]
puts $file [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $file [format "hold wns %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $file
puts [exec cat $::env(REPORTS)/4_place_summary.txt]
