# laypnr pairs registers, macros and ports by name, proves which nets of the
# new netlist the layout already has, and brings in only the gates of the
# others. New cells stand near their pins, not yet legal.
set changed [update_netlist $::env(ECO_NETLIST)]
puts "netlist change: $changed nets with other pins"
