# wires above the change's top layer, which a cut there would alter
proc upper_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? "NULL" : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      return 1
    }
  }
  return 0
}
