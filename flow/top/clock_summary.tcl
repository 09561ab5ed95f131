# latency at the register clock pins, clock by clock and corner by corner
set lines {}
foreach clock {clk mgmt_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set pins [dict filter $pins script {pin time} {expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}}]
    set times [dict values $pins]
    set mean [::clock_arrival::mean $pins]
    set farthest 0.0
    foreach time $times {
      set farthest [expr {max($farthest, abs($time - $mean))}]
    }
    lappend lines [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, every register within %.1f ps of the mean" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $farthest]
  }
}

# insertion delay of the slice view at a corner, rising edge, midway between
# its early and late tables, at the given clock slew
# The slew is the worst over the corners, which the timer gives alone. It
# moves the fast corner's figure by a few ps at most.
proc view_insertion {corner slew} {
  set file [open $::env(SLICE_[string toupper $corner]_LIB)]
  set text [read $file]
  close $file
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}] $text -> template values
    regexp [string map [list NAME $template] {lu_table_template\(NAME\) \{\s*variable_1 : \w+;\s*index_1\("([^"]*)"}] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set at 1} {$at < [llength $index]} {incr at} {
      if {$slew <= [lindex $index $at]} {
        set low [lindex $index $at-1]
        set share [expr {($slew - $low) / ([lindex $index $at] - $low)}]
        set delay [expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  expr {$total / 2}
}

# macro clock pins, and inside each slice the insertion delay of its view
foreach corner $::env(CORNERS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set line [format "%s %s clk %.1f ps" $corner [$inst getName] [expr {($early + $late) / 2}]]
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
      set inside [view_insertion $corner [get_property $pin slew_max]]
      append line [format ", its registers at %.1f ps" [expr {($early + $late) / 2 + $inside}]]
    }
    lappend lines $line
  }
}

set file [open $::env(REPORTS)/$::env(STAGE)_clock.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
