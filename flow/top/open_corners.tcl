read_db $::env(STAGE_INPUT)

# each corner with the slice view of the same corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIB_FILES) $::env(MEMORY_LIB_FILES) $::env(SLICE_${name}_LIB)] {
    read_liberty -corner $corner $lib
  }
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/layers.tcl
