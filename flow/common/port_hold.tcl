# delay cells behind the input ports that miss hold
# Inputs arrive at the mean clock arrival at the earliest, so the flops at
# the pins need up to 45 ps more at the fast corner, and the pull inputs of
# the top about 60 ps. Delay cells on the port net serve every flop behind it,
# where repair would pad each flop on its own with buffers. Cells go in one at
# a time while the port's hold slack on estimated wires is under
# PORT_HOLD_MARGIN, which covers the larger drift of port paths to the final
# wires, and while setup keeps PORT_HOLD_SETUP in hand for the next one.
# Later repair would size the cells down to plain buffers, so they are left
# untouched.
set port_cell [get_lib_cells */$::env(PORT_HOLD_CELL)]
unset_dont_use $port_cell
set added 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $::env(PORT_HOLD_SKIP) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} continue

  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set base [string map {[ _ ] {}} $name]
  for {set count 0} {$count < $::env(PORT_HOLD_MOST)} {incr count} {
    set hold [find_timing_paths -from $port -path_delay min -corner fast]
    if {![llength $hold] || [get_property $hold slack] >= $::env(PORT_HOLD_MARGIN)} break
    set setup [find_timing_paths -from $port -path_delay max -corner slow]
    if {[llength $setup] && [get_property $setup slack] < $::env(PORT_HOLD_SETUP)} break
    set cell [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_HOLD_CELL) -buffer_name ${base}_delay \
      -net_name ${base}_delayed]
    set_dont_touch $cell
    estimate_parasitics -placement
    incr added
  }
}
set_dont_use $port_cell
puts "port hold: $added delay cells"
