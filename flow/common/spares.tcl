# Spare cells for metal-only changes. Each island holds one cell of every
# kind in SPARE_KINDS and a tie-low cell whose net holds the inputs of the
# unused spares. The islands stand on a staggered grid whose points lie
# SPARE_REACH apart by Manhattan distance, so that any place in the core is
# that close to one of them. Points without a register within SPARE_KEEP are
# left out. The islands are created once the timing-driven placement has set
# the registers' places, and stay fixed from then on. Each spare flop joins
# the scan chain behind the nearest flop of its clock net.
#
# SPARE_PLACEMENT says how the islands' cells find their sites:
#   legalized  two rows around the point, legalized with every other cell
#              (release 1.3), which moves their neighbours aside
#   early      as legalized, but after the first placement, which orders the
#              scan chains, so that the timing-driven placement and the trees
#              are built around their sites; sourced again once the
#              legalization has set the registers' places, the script adds
#              islands only for the registers that moved out of reach of
#              those already there
#   free       each cell in the free sites nearest the point that the
#              legalized placement leaves, so that no other cell moves
# Each clock in SPARE_OTHER_CLOCKS
# gets one more island of a tie cell and a flop on that clock, at the centre
# of the registers that the clock's port drives.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set keep [expr {round($::env(SPARE_KEEP) * $dbu)}]
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set core [$block getCoreArea]

# macros and partitions, with room around them
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc spare_free {x y} {
  global obstacles
  foreach box $obstacles {
    if {[spare_inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

proc spare_nearest {x y points} {
  set best {}
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# free sites
# Each row's occupied spans, from every placed instance and hard blockage
# over it; a cell goes to the free span, in the rows near its point, whose
# nearest site lies closest to the point, and takes the row's orientation.
proc spare_rows {} {
  global block spare_rows spare_taken spare_at spare_bottom spare_pitch
  set spare_rows {}
  set spare_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  # rows by their lower edge, which lies on a grid of the row height
  set spare_at [dict create]
  set spare_bottom ""
  set spare_pitch ""
  upvar 0 spare_at at spare_bottom bottom spare_pitch pitch
  set index 0
  foreach entry $spare_rows {
    lassign $entry row x0 y0 x1 y1
    dict lappend at $y0 $index
    set bottom [expr {$bottom eq "" ? $y0 : min($bottom, $y0)}]
    set pitch [expr {$pitch eq "" ? $y1 - $y0 : min($pitch, $y1 - $y0)}]
    incr index
  }
  foreach box $boxes {
    set first [expr {$bottom + (([$box yMin] - $bottom) / $pitch - 1) * $pitch}]
    for {set y $first} {$y < [$box yMax]} {incr y $pitch} {
      if {![dict exists $at $y]} continue
      foreach index [dict get $at $y] {
        lassign [lindex $spare_rows $index] row x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
          dict lappend spare_taken $index [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

proc spare_fit {inst cx cy} {
  global spare_rows spare_taken spare_at spare_bottom spare_pitch
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set tx [expr {$cx - $width / 2}]
  set ty [expr {$cy - $height / 2}]
  set best {}
  # rows within 40 row heights of the point, nearest first
  set near [expr {$spare_bottom + round(double($ty - $spare_bottom) / $spare_pitch) * $spare_pitch}]
  set candidates {}
  for {set step 0} {$step <= 40} {incr step} {
    foreach y [lsort -unique [list [expr {$near - $step * $spare_pitch}] [expr {$near + $step * $spare_pitch}]]] {
      if {[dict exists $spare_at $y]} {
        lappend candidates {*}[dict get $spare_at $y]
      }
    }
  }
  foreach index $candidates {
    lassign [lindex $spare_rows $index] row x0 y0 x1 y1 site
    set dy [expr {abs($y0 - $ty)}]
    if {$y1 - $y0 != $height || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $spare_taken $index] ? [dict get $spare_taken $index] : {}}]]
    set start $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span a b
      if {$a - $start >= $width && $a > $start} {
        # the site in [start, a - width] nearest the target
        set x [expr {min(max($tx, $start), $a - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width <= $a} {
          set cost [expr {abs($x - $tx) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x $y0 [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost index x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend spare_taken $index [list $x [expr {$x + $width}]]
}
if {$::env(SPARE_PLACEMENT) eq "free"} {
  spare_rows
}

# every other cell's place, to count those that the pool moves
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

# islands already placed, by their cells' centre
set existing_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_i(\d+)_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    dict lappend existing_cells [scan $number %d] [list [$box xCenter] [$box yCenter]]
  }
}
set existing {}
dict for {number centres} $existing_cells {
  set sum_x 0
  set sum_y 0
  foreach centre $centres {
    lassign $centre x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend existing [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}
set first_island [expr {[dict size $existing_cells] ? [tcl::mathfunc::max {*}[dict keys $existing_cells]] + 1 : 0}]

# registers as placed
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [$box xCenter] [$box yCenter]]
  }
}
set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

# free grid points with a register in keeping distance, unless islands stand
set points {}
set row 0
for {set y [expr {[$core yMin] + $reach / 2}]} {![llength $existing] && $y < [$core yMax]} {incr y $reach} {
  set offset [expr {($row % 2) * $reach}]
  for {set x [expr {[$core xMin] + $reach / 2 + $offset}]} {$x < [$core xMax]} {incr x [expr {2 * $reach}]} {
    if {![spare_free $x $y]} continue
    set distance [spare_nearest $x $y $registers]
    if {$distance ne "" && $distance <= $keep} {
      lappend points [list $x $y]
    }
  }
  incr row
}
set grid [llength $points]

# Where a macro took the grid point, islands go to the registers that cover
# most of those still out of reach, one at a time.
set uncovered {}
foreach register $registers {
  lassign $register x y
  set distance [spare_nearest $x $y [concat $existing $points]]
  if {$distance eq "" || $distance > $reach} {
    lappend uncovered $register
  }
}
while {[llength $uncovered]} {
  set best {}
  set best_count 0
  foreach candidate $uncovered {
    lassign $candidate cx cy
    set count 0
    foreach register $uncovered {
      lassign $register x y
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend points $best
  lassign $best cx cy
  set uncovered [lmap register $uncovered {
    lassign $register x y
    if {abs($x - $cx) + abs($y - $cy) <= $reach} continue
    set register
  }]
}

# kinds, with the master of each
set kinds {}
foreach entry $::env(SPARE_KINDS) {
  lassign [split $entry =] kind master
  if {[$db findMaster $master] eq "NULL"} {
    error "no master $master for spare kind $kind"
  }
  lappend kinds $kind $master
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# islands of every kind, then those of a flop on each other clock
set plan {}
foreach point $points {
  lappend plan [list $point $kinds $clock_net]
}
foreach name [expr {[llength $existing] ? {} : $::env(SPARE_OTHER_CLOCKS)}] {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no clock port $name for a spare flop"
  }
  set net [$port getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  if {$count == 0} {
    error "no register on the port net of $name for its spare flop"
  }
  lappend plan [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    [list flop [dict get $kinds flop]] $net]
}

set spares {}
set nets {}
set island $first_island
foreach entry $plan {
  lassign $entry point island_kinds island_clock
  lassign $point cx cy
  set prefix [format "spare_i%03d" $island]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend nets $tie_net
  set members [list $tie]
  foreach {kind master} $island_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $island_clock }
        SE { $iterm connect $enable_net }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
  }

  # island cells join a placement region that holds the point
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        foreach inst $members {
          $region addInst $inst
        }
      }
    }
  }

  if {$::env(SPARE_PLACEMENT) eq "free"} {
    foreach inst $members {
      spare_fit $inst $cx $cy
    }
    set spares [concat $spares $members]
    incr island
    continue
  }

  # two rows around the point, legalized below
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$cx - $width / 4}]
  set y $cy
  foreach inst $members {
    if {$y == $cy && $x - ($cx - $width / 4) > $width / 2} {
      set x [expr {$cx - $width / 4}]
      set y [expr {$cy + [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  set spares [concat $spares $members]
  incr island
}

# each spare flop behind its nearest chained neighbour
proc spare_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

# chained flops of a clock net, spare flops that joined included
set chained [dict create]
proc spare_chained {net} {
  global chained
  if {![dict exists $chained [$net getName]]} {
    set flops {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && [spare_successor $output] ne "NULL"} {
          lappend flops $inst
        }
      }
    }
    dict set chained [$net getName] $flops
  }
  dict get $chained [$net getName]
}

foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set flop_clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach flop [spare_chained $flop_clock] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chained flop on [$flop_clock getName] for [$inst getName]"
  }
  set link [[$best findITerm QN] getNet]
  set successor [spare_successor $link]
  $successor disconnect
  [$inst findITerm SI] connect $link
  set output [odb::dbNet_create $block "[$inst getName]_scan"]
  [$inst findITerm QN] connect $output
  $successor connect $output
  dict lappend chained [$flop_clock getName] $inst
}

global_connect
if {$::env(SPARE_PLACEMENT) ne "free"} {
  detailed_placement
}

# fixed from here, and out of reach of repair
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $nets {
  $net setDoNotTouch 1
}
set moved 0
dict for {name place} $before {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
puts "spares: [expr {$island - $first_island}] islands added to [llength $existing], $grid of them on grid points,\
  [llength $spares] cells, $moved other cells moved"
