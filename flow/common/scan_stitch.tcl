set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops for $chains chains"
}

# one horizontal band of flops per chain, lowest scan_in pin lowest
# Each chain runs west along the upper half of its band and back east along
# the lower half, so that it starts and ends near its pins on the east edge.
# Within a half it snakes up and down columns two microns wide.
set column [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set by_height [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin_y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
  lappend pins [list $chain $pin_y]
}
set band 0
set report {}
foreach entry [lsort -integer -index 1 $pins] {
  set chain [lindex $entry 0]
  set members [lrange $by_height [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
  incr band
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members $half end] [lrange $members 0 [expr {$half - 1}]]] direction {west east} {
    set columns {}
    foreach flop $part {
      dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set upward 0
    foreach key $keys {
      set cells [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set cells [lreverse $cells]
      }
      set upward [expr {!$upward}]
      foreach flop $cells {
        lappend order [lindex $flop 0]
      }
    }
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out is tied low in the RTL, and its tie cells go with the old net
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set ties {}
    set others 0
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
      } else {
        incr others
      }
    }
    if {!$others && ![llength [$old getBTerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $out_port connect $previous
  set inverted [expr {[llength $order] % 2 ? "inverted" : "not inverted"}]
  lappend report [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %s, first %s, last %s" \
    $chain $chain $chain [llength $order] $inverted [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set file [open $::env(REPORTS)/scan_chains_placed.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
