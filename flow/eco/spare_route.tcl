set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]
set_propagated_clock [all_clocks]

source flow/eco/upper_metal.tcl

# The changed nets are routed in two passes, every other net held as a
# special net, since the router otherwise moves the wires of neighbours to
# make room, on every layer. The first pass takes the nets with no wire above
# ECO_TOP_LAYER and keeps them below it. The second extends and trims the
# nets that have such wires, from the wires that still serve, and may use the
# upper layers only where it must.
set block [ord::get_db_block]
set file [open $::env(ECO_NETS)]
set lower [dict create]
set upper [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {[upper_metal $net]} {
    dict set upper $name 1
  } else {
    dict set lower $name 1
  }
}
close $file

proc route_only {nets top} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    $net setSpecial
    lappend held $net
  }
  detailed_route -output_drc $::env(REPORTS)/3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $top -verbose 1
  foreach net $held {
    $net clearSpecial
  }
}

route_only $lower $::env(ECO_TOP_LAYER)
source $::env(ECO_LAYERS_TCL)
route_only $upper $::env(MAX_ROUTING_LAYER)
puts "routed: [dict size $lower] nets below $::env(ECO_TOP_LAYER), [dict size $upper] with wires above it"

source flow/common/save.tcl
