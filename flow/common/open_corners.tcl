read_db $::env(STAGE_INPUT)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/layers.tcl
