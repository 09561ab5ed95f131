add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 as in the slices
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_STRAP_PITCH) -offset 0.513

# M7 straps cross the slices and land on their M6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(UPPER_STRAP_PITCH) -offset 2.0

# mesh on M8 and M9 under the bump array, the two rails evenly apart
set mesh_spacing [expr {$::env(MESH_PITCH) / 2.0 - $::env(MESH_WIDTH)}]
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(MESH_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(MESH_PITCH) -offset 3.0

# The via arrays that pdngen builds between M6 and M7 and between M8 and M9
# break the cut spacing of the rule deck. Their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, by via stacks from their M6 supply pins to the M7 straps
define_pdn_grid -name slices -macro -cells $::env(SLICE_MASTER) -halo 0 -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# the memories' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -macro -cells $::env(TOP_MACROS) -halo 0 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The top has no supply pins. The bump array feeds its M9 straps, so the check
# asks only that each net is in one piece.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
