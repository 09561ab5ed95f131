# the nets of a metal-only change kept below ECO_TOP_LAYER, by laypnr's own
# net setting, which both routers keep to
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name"
  }
  lappend nets $net
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $nets
puts "lower layers: [llength $nets] nets"
