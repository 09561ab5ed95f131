if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
}

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# routing layers need the tracks of the floorplan
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  source flow/common/layers.tcl
}
