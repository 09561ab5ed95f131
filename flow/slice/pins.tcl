set die [[ord::get_db_block] getDieArea]
set die_height [microns [$die dy]]

# request port on the west edge, everything else on the east edge
# The clock, reset and scan come from the top's east column, and the clock
# enters halfway up so that the tree starts from the middle of the slice.
set west_ports [get_ports {req_*}]
set clock_ports [get_ports {clk}]
set east_ports {}
foreach port [all_inputs] {
  if {$port ni $west_ports && $port ni $clock_ports} { lappend east_ports $port }
}
foreach port [all_outputs] {
  if {$port ni $west_ports} { lappend east_ports $port }
}

set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $clock_ports -region right:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names $east_ports -region right:*

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
