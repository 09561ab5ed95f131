set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# names as the netlist writes them, escaped brackets as the database keeps them
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc net_named {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# every net whose pins change, for the router
set touched [dict create]
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# the pool: island tie nets and free spares by master
# Their hold against repair is lifted while they are wired, and set again
# at the end.
set islands {}
set free [dict create]
set held {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_i(\d+)_(\w+)$} [$inst getName] -> island kind]} continue
  lappend held $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
      lappend held [$iterm getNet]
    }
  }
  if {$kind eq "tie"} {
    lappend islands [list [[$inst findITerm L] getNet] {*}[centre $inst]]
  } else {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc nearest_tie {x y} {
  set best ""
  foreach island $::islands {
    lassign $island net ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the clock port behind a clock net, through the tree's buffers, inverters
# and gates, with a ~ for an odd number of inversions and the gates passed;
# empty where the net comes through them from no port that the constraints
# make a clock source. The pool's flops hang on ungated trees, so a new flop
# behind a clock gate finds no spare and stops the change.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc clock_root {net} {
  set inverted 0
  set gates {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getName] in $::clock_ports} {
        return [string trim "[string repeat ~ [expr {$inverted % 2}]][$port getName] [join [lreverse $gates] { }]"]
      }
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set pin A
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set pin A
      incr inverted
    } elseif {[regexp {^ICG} $cell]} {
      set pin CLK
      lappend gates [$inst getName]
    } else {
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# A spare flop's output net is its chain link, which the change's loads then
# share, so flops whose link lies on the lower layers alone go first. A new
# flop takes only a spare whose clock comes from its own clock port.
proc take_spare {master x y {clock ""}} {
  if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
    error "no free spare of $master left"
  }
  set best ""
  foreach inst [dict get $::free $master] {
    if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [upper_metal [$output getNet]]} {
      incr distance [expr {100 * $::reach}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of $master on clock $clock left"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

source flow/eco/upper_metal.tcl
source flow/eco/gate_logic.tcl
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# A removed cell keeps its place and its master, and a removed flop keeps its
# clock and its place in the chain. Inputs from live logic go to the nearest
# island's tie net where the live net lies on the lower layers alone. On a
# net with wires above them the input stays, since the router would cut the
# branch to it on every layer it crosses. The nets between removed cells keep
# their wires.
set kept_inputs {}
proc retire {inst} {
  lassign [centre $inst] x y
  set tie [nearest_tie $x $y]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $::retiring [[$driver getInst] getName]]} continue
      if {[upper_metal $net]} {
        lappend ::kept_inputs "[$inst getName]/$pin [$net getName]"
        continue
      }
    }
    rewire $iterm $tie
  }
}

proc dead_gates {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $::retiring [[$load getInst] getName]]} {
            incr loads
          }
        }
      }
    }
    if {$outputs && !$loads} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}
set retiring [dict create]
set start_dead [dead_gates]

# the change list
set file [open $::env(ECO_CHANGES)]
set changes [split [string trim [read $file]] \n]
close $file

# new cells onto spares
# A new tie cell becomes constant pins, and a new flop's
# output net becomes its spare's chain net, which the chain keeps.
set aliases [dict create]
set mapped {}
set wiring {}
foreach line $changes {
  set words [split $line]
  if {[lindex $words 0] ne "add"} continue
  set name [lindex $words 1]
  set master [lindex $words 2]
  set pins [dict create]
  set near {}
  set in_near 0
  foreach word [lrange $words 3 end] {
    if {$word eq "near"} {
      set in_near 1
    } elseif {$in_near} {
      lappend near $word
    } else {
      set split [string first = $word]
      dict set pins [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
    }
  }
  set xs 0
  set ys 0
  foreach cell $near {
    lassign [centre [find_object Inst $cell]] x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $near]}]
  set y [expr {$ys / [llength $near]}]

  if {[string match TIE* $master]} {
    lappend mapped [list $name $master [expr {[string match TIELO* $master] ? "island_tie" : "tie_high"}] $x $y]
    continue
  }
  if {[regexp {^(SDFH|DFFHQN)} $master]} {
    if {![dict exists $pins CLK]} {
      error "new flop $name has no clock"
    }
    set clock [clock_root [find_object Net [dict get $pins CLK]]]
    if {$clock eq ""} {
      error "the clock net [dict get $pins CLK] of new flop $name comes from no clock port"
    }
    set spare [take_spare $::env(SPARE_FLOP) $x $y $clock]
    dict set aliases [dict get $pins QN] [[[$spare findITerm QN] getNet] getName]
    lappend wiring [list $spare D [dict get $pins D]]
  } else {
    set spare [take_spare $master $x $y]
    dict for {pin net} $pins {
      lappend wiring [list $spare $pin $net]
    }
  }
  lappend mapped [list $name $master [$spare getName] $x $y]
}

proc resolve {name inst} {
  if {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  net_named $name
}

# a constant from the nearest island: its tie net, or a spare tie-high cell
set tie_high [dict create]
proc constant_net {value inst} {
  lassign [centre $inst] x y
  if {$value == 0} {
    return [nearest_tie $x $y]
  }
  set best ""
  dict for {name net} $::tie_high {
    lassign [centre [[ord::get_db_block] findInst $name]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 2 * $::reach} {
    set spare [take_spare $::env(SPARE_TIE_HIGH) $x $y]
    set best [odb::dbNet_create [ord::get_db_block] "[$spare getName]_high"]
    rewire [$spare findITerm H] $best
    dict set ::tie_high [$spare getName] $best
    lappend ::mapped [list "(constant 1)" $::env(SPARE_TIE_HIGH) [$spare getName] $x $y]
  }
  return $best
}

# pins of the base and of the spares on their new nets
# Pins that the change holds constant are gathered instead.
set constants [dict create]
proc hold_constant {inst pin value} {
  dict set ::constants [$inst getName] $pin $value
}
foreach line $changes {
  lassign $line action name pin net
  if {$action ni {connect disconnect}} continue
  set inst [find_object Inst $name]
  if {$net in {@tie_low @tie_high}} {
    hold_constant $inst $pin [expr {$net eq "@tie_high"}]
    continue
  }
  rewire [$inst findITerm $pin] [expr {$action eq "connect" ? [resolve $net $inst] : "NULL"}]
}
# A spare input whose net has wires above ECO_TOP_LAYER takes the same
# signal ahead of the buffers that drive it, where that net lies lower.
proc lower_source {net} {
  set found $net
  while {[upper_metal $found]} {
    set driver [$found getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set found [[[$driver getInst] findITerm A] getNet]
    if {$found eq "NULL"} {
      return $net
    }
  }
  return $found
}

foreach entry $wiring {
  lassign $entry spare pin net
  set iterm [$spare findITerm $pin]
  if {$net in {@tie_low @tie_high}} {
    rewire $iterm [constant_net [expr {$net eq "@tie_high"}] $spare]
  } elseif {[$iterm isInputSignal]} {
    rewire $iterm [lower_source [resolve $net $spare]]
  } else {
    rewire $iterm [resolve $net $spare]
  }
}

# constants carried forward through the gates that they fix
# A gate whose output the constants decide is retired, and its loads take
# the constant instead, so that the change is made where the logic ends and
# the cone before it keeps its wires. Where the output net has wires above
# ECO_TOP_LAYER, the gate's own inputs take the constant.
set retiring [dict create]
foreach line $changes {
  if {[lindex $line 0] ne "remove"} continue
  set inst [find_object Inst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "removed cell [lindex $line 1] is not in the base"
  }
  dict set retiring [$inst getName] 1
}
set pending [dict keys $constants]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match spare_* $name] || [dict exists $retiring $name]} continue
  set outcome [gate_outcome [$master getName] [dict get $constants $name]]
  if {[llength $outcome] != 2 || [lindex $outcome 1] ni {0 1}} continue
  set output [[$inst findITerm [lindex $outcome 0]] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] || [upper_metal $output]} continue
  dict set retiring $name 1
  foreach load [$output getITerms] {
    if {![$load isInputSignal] || [$load getInst] eq $inst} continue
    hold_constant [$load getInst] [[$load getMTerm] getName] [lindex $outcome 1]
    lappend pending [[$load getInst] getName]
  }
}

# removed cells, and the gates that the change leaves without live loads,
# retired in place
while 1 {
  set dead [lmap name [dead_gates] {
    if {$name in $start_dead || [dict exists $retiring $name]} continue
    set name
  }]
  if {![llength $dead]} break
  foreach name $dead {
    dict set retiring $name 1
  }
}

# the constants where they meet live logic
set constant_pins 0
set constant_list {}
dict for {name pins} $constants {
  if {[dict exists $retiring $name]} continue
  set inst [$block findInst $name]
  dict for {pin value} $pins {
    set net [constant_net $value $inst]
    rewire [$inst findITerm $pin] $net
    lappend constant_list [format "  %-40s %d from %s" $name/$pin $value [$net getName]]
    incr constant_pins
  }
}

set retired [dict keys $retiring]
foreach name $retired {
  retire [$block findInst $name]
}

# nets left without pins go, with their wires
set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr emptied
}
set file [open $::env(STAGE_OUTPUT).nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# the spare map and the retired cells
proc span {inst} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [centre [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $length
}

set lines {}
foreach entry $mapped {
  lassign $entry name master spare x y
  if {$spare in {island_tie tie_high}} {
    lappend lines [format "%-40s %-24s %-24s %s" $name $master "(constant, below)" "-"]
    continue
  }
  lappend lines [format "%-40s %-24s %-24s %.2f" $name $master $spare [expr {double([span [$block findInst $spare]]) / $dbu}]]
}
set file [open $::env(REPORTS)/spare_map.txt w]
puts $file [format "%-40s %-24s %-24s %s" "ECO cell" "kind" "spare" "connection um"]
puts $file [join $lines \n]
puts $file "\nconstants where they meet live logic, from the tie cells above: $constant_pins"
puts $file [join $constant_list \n]
puts $file "\nretired in place, inputs tied and outputs open: [llength $retired]"
foreach name [lsort $retired] {
  puts $file "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $file "\ninputs of retired cells left on nets with wires above $::env(ECO_TOP_LAYER): [llength $kept_inputs]"
foreach entry $kept_inputs {
  puts $file "  $entry"
}
puts $file "\nfree spares by master"
dict for {master insts} $free {
  puts $file [format "  %-24s %d" $master [llength $insts]]
}
close $file
puts "spares: [llength $mapped] new cells mapped, [llength $retired] cells retired, $constant_pins pins held constant, $emptied nets emptied"

source flow/common/save.tcl
