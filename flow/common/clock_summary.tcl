# latency at the register clock pins, corner by corner
# scan_en reaches every register, so every register is a port register and
# must lie near the mean arrival, against which the port budgets count.
set lines {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  set pins [dict filter $pins script {pin time} {expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}}]
  set times [dict values $pins]
  set mean [::clock_arrival::mean $pins]
  set farthest 0.0
  foreach time $times {
    set farthest [expr {max($farthest, abs($time - $mean))}]
  }
  lappend lines [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, every register within %.1f ps of the mean" \
    $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $farthest]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend lines [format "  %s clk %.1f ps" [$inst getName] [expr {($early + $late) / 2}]]
    }
  }
}

set file [open $::env(REPORTS)/$::env(STAGE)_clock.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
