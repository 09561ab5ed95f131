set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/eco/changes.tcl

# fill goes, and comes back after routing
remove_fillers

proc dead_gates {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match TAPCELL* [$master getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs && !$loads} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

set start_masters [cell_masters $block]
set start_pins [net_pins $block]
set start_dead [dead_gates $block]
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}

# registers, macros and ports take the signals of the new netlist
source $::env(ECO_NETLIST_TCL)
global_connect

# constants of the change carried through the gates
# The netlist change can tie the pins of removed registers, which leaves the
# gates behind them in place. A gate whose output the ties fix becomes a tie
# cell, and one that only passes another input on is bypassed.
proc cell_logic {master} {
  if {![dict exists $::cell_logic $master]} {
    set outputs {}
    set inputs {}
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell ne ""} {
      foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_property $pin name]
        if {[get_property $pin direction] eq "output"} {
          regsub -all {[A-Za-z_][A-Za-z0-9_]*} [get_property $pin function] {$value(&)} function
          lappend outputs $name [string map {* && + ||} $function]
        } elseif {[get_property $pin direction] eq "input"} {
          lappend inputs $name
        }
      }
    }
    dict set ::cell_logic $master [list $outputs $inputs]
  }
  return [dict get $::cell_logic $master]
}

# each output's value over the free inputs: 0, 1, the name of the input it
# follows, or nothing
proc gate_outcome {inst constants} {
  lassign [cell_logic [[$inst getMaster] getName]] outputs inputs
  set free {}
  foreach pin $inputs {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [dict exists $constants [$net getName]]} {
      set value($pin) [dict get $constants [$net getName]]
    } else {
      lappend free $pin
    }
  }
  set outcome {}
  foreach {pin function} $outputs {
    set seen {}
    set follows $free
    for {set draw 0} {$draw < (1 << [llength $free])} {incr draw} {
      set bit 0
      foreach input $free {
        set value($input) [expr {($draw >> $bit) & 1}]
        incr bit
      }
      set result [expr $function ? 1 : 0]
      dict set seen $result 1
      set still {}
      foreach input $follows {
        if {$value($input) == $result} {
          lappend still $input
        }
      }
      set follows $still
    }
    if {[dict size $seen] == 1} {
      lappend outcome $pin [dict keys $seen]
    } elseif {[llength $follows] == 1} {
      lappend outcome $pin [lindex $follows 0]
    } else {
      lappend outcome $pin {}
    }
  }
  return $outcome
}

set cell_logic [dict create]
set tie_masters {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L}
set tie_pins {0 L 1 H}
set db [ord::get_db]
set constants [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach {value master} $tie_masters {
    if {[[$inst getMaster] getName] eq $master} {
      set name [[[$inst findITerm [dict get $tie_pins $value]] getNet] getName]
      dict set constants $name $value
      if {![dict exists $start_masters [$inst getName]]} {
        lappend pending $name
      }
    }
  }
}
set tied 0
set bypassed [dict create]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gates [[$iterm getInst] getName]
    }
  }
  foreach gate [lsort -unique $gates] {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || [dict exists $bypassed $gate]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]} continue
    set outcome [gate_outcome $inst $constants]
    if {[llength $outcome] != 2} continue
    lassign $outcome pin result
    set output [[$inst findITerm $pin] getNet]
    if {$output eq "NULL" || $result eq ""} continue
    if {$result in {0 1}} {
      lassign [$inst getLocation] x y
      odb::dbInst_destroy $inst
      set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $result]] eco_tie_[incr tied]]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm [dict get $tie_pins $result]] connect $output
      dict set constants [$output getName] $result
      lappend pending [$output getName]
    } elseif {![llength [$output getBTerms]]} {
      set source [[$inst findITerm $result] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $source
        }
      }
      dict set bypassed $gate 1
    }
  }
}
puts "constants: $tied gates tied, [dict size $bypassed] bypassed"

# gates that the change left without loads
# Gates that had none in the frozen layout stay as they were.
set swept 0
while 1 {
  set dead [lmap name [dead_gates $block] {
    if {$name in $start_dead} continue
    set name
  }]
  if {![llength $dead]} break
  foreach name $dead {
    set inst [$block findInst $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    foreach net $inputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "sweep: $swept dead gates removed"

# changes against the frozen layout
set masters [cell_masters $block]
set added {}
set resized {}
set removed {}
dict for {name master} $masters {
  if {![dict exists $start_masters $name]} {
    lappend added $name
  } elseif {[dict get $start_masters $name] ne $master} {
    lappend resized $name
  }
}
dict for {name master} $start_masters {
  if {![dict exists $masters $name]} {
    lappend removed $name
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set changed_nets {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend changed_nets $name
  }
}

set file [open $::env(ECO_CHANGES).cells w]
puts -nonewline $file [join [lsort -unique [concat $added $resized $moved]] \n]
close $file
set file [open $::env(ECO_CHANGES).nets w]
puts -nonewline $file [join $changed_nets \n]
close $file

set lines {}
lappend lines "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
lappend lines "nets with other pins [llength $changed_nets]"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names {
    set master [expr {[dict exists $masters $name] ? [dict get $masters $name] : [dict get $start_masters $name]}]
    lappend lines "  $kind $name $master"
  }
}
set file [open $::env(REPORTS)/2_patch.txt w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 1] \n]

source flow/common/save.tcl
