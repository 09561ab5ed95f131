set ::clock_tree_built 1
# the slice's corners, or the top's where the caller names its script
source [expr {[info exists ::env(ECO_OPEN_TCL)] ? $::env(ECO_OPEN_TCL) : "flow/common/open_corners.tcl"}]

# the netlist change on a scratch copy of the base, read back as a netlist
# The change is then made again on the base by rewiring alone, so the new
# gates may only be of the spare pool's kinds.
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells $::env(SPARE_USE_ONLY)]
source $::env(ECO_NETLIST_TCL)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_PATCHED)
