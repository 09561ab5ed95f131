set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells, fill and taps apart
set cells 0
set cell_area 0.0
set buffers 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[string match *_75t_SL $name]} { incr slvt }
}

set lines {}
lappend lines [format "cells %d, %.1f um2 (buffers %d, SLVT %.1f%%)" $cells $cell_area $buffers [expr {100.0 * $slvt / $cells}]]
lappend lines [format "utilization %.1f%%" [expr {100 * $used / $core_area}]]
foreach corner $::env(CORNERS) {
  lappend lines [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set file [open $::env(REPORTS)/$::env(STAGE)_summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
