proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc flops_behind_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc flop_before_output {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list $driver]
    }
    if {![is_buffer $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc strip_region {name left right members} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.2f um to %.2f um" $name [llength [lsort -unique $members]] $left $right]
}

# port registers and the input buffer in the edge strips
# The regions are inclusive, so the strips still take other logic.
set block [ord::get_db_block]
set west {}
set east {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(clk|scan_)} $name] || [$port getSigType] ne "SIGNAL"} continue
  if {[$port getIoType] eq "INPUT"} {
    set flops [flops_behind_input [$port getNet]]
  } else {
    set flops [flop_before_output [$port getNet]]
  }
  if {[string match req_* $name]} {
    lappend west {*}$flops
  } else {
    lappend east {*}$flops
  }
}
foreach inst [$block getInsts] {
  if {[string match u_input.* [$inst getName]]} {
    lappend west $inst
  }
}

# The key fields of a request (service, priority and size hint, descriptor
# bits 0 to 22) feed the queue lookup in the cycle after they are captured,
# so their slot flops are left to timing-driven placement.
set west [lmap inst $west {
  if {[regexp {data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < 23} continue
  set inst
}]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_left {}
set macro_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_left [[$inst getBBox] xMin]
    lappend macro_right [[$inst getBBox] xMax]
  }
}
set halo $::env(MACRO_HALO)
strip_region west_strip [expr {double([$core xMin]) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$macro_left]) / $dbu - $halo}] $west
strip_region east_strip [expr {double([tcl::mathfunc::max {*}$macro_right]) / $dbu + $halo}] \
  [expr {double([$core xMax]) / $dbu}] $east
