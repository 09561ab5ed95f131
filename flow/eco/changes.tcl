proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the named cells are legalized with every other cell locked, and the wires
# of the named nets and of every net on a cell that moved are taken off
proc place_changed {cells nets} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach name $cells {
    dict set movable $name 1
  }
  set locations [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set unrouted [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set unrouted $name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation] && ![dict exists $movable $name]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set unrouted [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $unrouted {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "placed [dict size $movable] cells, [expr {$moved - [dict size $movable]}] others moved, $count nets to route again"
}
