read_db $::env(STAGE_INPUT)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the
# model, which the top then reads as hold margin it does not have.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
