# constraints that match nothing
# The queries are wrapped while the constraints are read, so that an empty
# result is caught wherever the constraint file uses one.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
source flow/common/open.tcl
foreach query $queries {
  rename $query {}
  rename unchecked_$query $query
}

set problems {}
foreach query $unmatched {
  lappend problems "constraint matches nothing: $query"
}

# unconstrained endpoints and ports
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
}
foreach line [split $gaps \n] {
  if {[string trim $line] ne ""} {
    lappend problems "timing: [string trim $line]"
  }
}

# macros placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supply] <= 10} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend problems "[expr {$open_supply - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply grid $net: $message"
  }
}

if {[llength $problems]} {
  puts [join $problems \n]
  error "[llength $problems] layout checks failed"
}
puts "layout checks: constraints, endpoints, [llength $macros] macros and supplies pass"
