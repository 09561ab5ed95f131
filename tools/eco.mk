# functional change of a routed layout
# The netlist is changed by laypnr's own command, in a script of its own that
# the flow's patch step sources.
export ECO_NETLIST_TCL = tools/eco_netlist.tcl

# hold repair on the extracted layout
# laypnr pads every end that meets the margin narrowly, which on the frozen
# scan paths took 700 buffers for four ends a fraction of a ps short. Only
# the ends under the margin are repaired.
export ECO_HOLD_ARGS = -hold_missed_only

# layers of a metal-only change, by laypnr's own net setting
export ECO_LAYERS_TCL = tools/eco_layers.tcl
