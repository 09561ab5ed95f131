# Chains are stitched again once the clock tree stands. Flops that share a
# leaf net of the tree follow each other, so that most shift paths see the
# same clock edge and meet hold on the flop's own clock-to-output. Each group
# of chains in SCAN_RESTITCH holds one clock domain and shares its flops out
# again, leaf by leaf.

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops of one chain, and what takes its last output: the port or a buffer
# Repair after placement may have put buffers between a flop and the next
# one's scan input, and the search goes through them. The chain's last flop
# may also drive logic, and a buffer that repair put on that shared net
# stays with the logic.
proc restitch_next {net out_name} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] $out_name] >= 0} {
      return [list port $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV)} $master] && ![string match clkbuf* [$inst getName]]} {
        lappend ::restitch_buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[lsearch -exact [lmap port [$output getBTerms] { $port getName }] $out_name] >= 0} {
          # A buffer whose output also feeds logic is the function's, and
          # only the port leaves it.
          foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
              return [list port $output]
            }
          }
          return [list buffer $inst]
        }
        lappend pending $output
      }
    }
  }
  return {}
}

proc restitch_trace {chain} {
  set block [ord::get_db_block]
  set out_name "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set found [restitch_next $net $out_name]
    if {![llength $found]} {
      error "chain $chain stops at net [$net getName] after [llength $flops] flops"
    }
    lassign $found kind object
    if {$kind eq "port"} {
      return [list $flops port [$block findBTerm $out_name]]
    }
    if {$kind eq "buffer"} {
      return [list $flops buffer $object]
    }
    lappend flops $object
    set net [restitch_output $object]
  }
}

# buffers that fed scan inputs alone are left driving nothing
proc restitch_prune {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [lsort -unique $::restitch_buffers] {
      if {[catch {$inst getName}]} continue
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set ::restitch_buffers [lsearch -all -inline -not -exact $::restitch_buffers $inst]
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_center {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# nearest flop first, from where the chain stands
proc restitch_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] x y
  }
  return $order
}

set block [ord::get_db_block]
set report {}
set ::restitch_buffers {}
foreach chains $::env(SCAN_RESTITCH) {
  set ends {}
  set flops {}
  foreach chain $chains {
    lassign [restitch_trace $chain] members kind end
    dict set ends $chain [list $kind $end]
    lappend flops {*}$members
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }

  # leaf groups, by the net at their clock pins
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {net members} $groups {
    lappend ranked [list {*}[restitch_center $members] $members]
  }

  # one horizontal band of leaf groups per chain, lowest scan_in pin lowest
  set ranked [lsort -real -index 1 $ranked]
  set per_chain [expr {double([llength $flops]) / [llength $chains]}]
  set pins {}
  foreach chain $chains {
    lappend pins [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
  }
  set bands {}
  set band {}
  set count 0
  foreach group $ranked {
    lappend band $group
    incr count [llength [lindex $group 2]]
    if {$count >= $per_chain * ([llength $bands] + 1) && [llength $bands] < [llength $chains] - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  # each band west along its upper half and back east along its lower half
  foreach entry [lsort -integer -index 1 $pins] band $bands {
    set chain [lindex $entry 0]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -real -decreasing -index 0 [lrange $band $half end]]
    set lower [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]]
    lassign [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] x
    set y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
    set order {}
    foreach group [concat $upper $lower] {
      set walk [restitch_walk [lindex $group 2] $x $y]
      lappend order {*}$walk
      lassign [[lindex $walk end] getLocation] x y
    }

    # no chain ends on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [string match *first_stage* [[lindex $order $index] getName]]} {
      incr index -1
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [restitch_output $flop]
    }
    lassign [dict get $ends $chain] kind end
    if {$kind eq "buffer" && ![string match BUF* [[$end getMaster] getName]]} {
      set kind port
      set end [$block findBTerm "scan_out\[$chain\]"]
    }
    if {$kind eq "port"} {
      $end disconnect
      $end connect $previous
    } else {
      [$end findITerm A] disconnect
      [$end findITerm A] connect $previous
    }

    set groups_used [llength [lsort -unique [lmap flop $order { [[$flop findITerm CLK] getNet] getName }]]]
    lappend report [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %s, %d leaf nets, first %s, last %s" \
      $chain $chain $chain [llength $order] [expr {[llength $order] % 2 ? "inverted" : "not inverted"}] $groups_used \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

set removed [restitch_prune]
lappend report "buffers left without loads and removed: $removed"

set file [open $::env(REPORTS)/scan_chains.txt w]
puts $file [join [lsort -dictionary $report] \n]
close $file
puts [join [lsort -dictionary $report] \n]
