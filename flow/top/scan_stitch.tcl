set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {base chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "$base\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port $base\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${base}_$chain"]
    $port connect $net
  }
  return $net
}

# removes a net that nothing reads, with the cells that drive it
proc prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune $input
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port reaches [$flop getName]"
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The chain rises along the west half of its band and comes back down the east
# half, so that it starts and ends near the scan pins on the south edge. Within
# a half it snakes east and west across rows two microns high.
proc chain_order {members} {
  set row [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {north south} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $row}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set cells [lsort -integer -index 1 [dict get $rows $key]]
      if {!$eastward} {
        set cells [lreverse $cells]
      }
      set eastward [expr {!$eastward}]
      foreach flop $cells {
        lappend order [lindex $flop 0]
      }
    }
  }
  return $order
}

# flops by clock and place
set domains [dict create clk $::env(TOP_CORE_CHAINS) mgmt_clk $::env(TOP_MANAGEMENT_CHAINS)]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source $inst]
    if {![dict exists $domains $clock]} {
      error "[$inst getName] is clocked by $clock, which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
  }
}

set report {}
dict for {clock chains} $domains {
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set per_chain [expr {int(ceil(double([llength $members]) / [llength $chains]))}]

  # one vertical band of flops per chain, west to east in chain order
  set band 0
  foreach chain $chains {
    set order [chain_order [lrange $members [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]]
    incr band

    # A synchronizer's first stage must not drive the scan output, since it
    # may then feed nothing but its second stage.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [string match *first_stage* [[lindex $order $index] getName]]} {incr index -1} {}
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [port_net scan_in $chain]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }

    # scan_out is tied low in the RTL, through a buffer or straight from a tie
    # cell that may serve other ports too
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
    if {$driver ne "NULL" && [llength [$out_net getBTerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      if {$tie_net ne "NULL"} {
        prune $tie_net
      }
    } else {
      if {$out_net ne "NULL"} {
        $port disconnect
        prune $out_net
      }
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
      $port connect $out_net
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }

    lappend report [format "chain %d: %s, scan_in\[%d\] to scan_out\[%d\], %d flops, %d inversions, first %s, last %s" \
      $chain $clock $chain $chain [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

set file [open $::env(REPORTS)/scan_chains_placed.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
