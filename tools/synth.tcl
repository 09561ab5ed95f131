set_thread_count $::env(SYNTH_THREADS)

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
# a metal-only change maps onto the spare pool's cells alone
if {[info exists ::env(SYNTH_USE_ONLY)]} {
  set_dont_use *
  unset_dont_use $::env(SYNTH_USE_ONLY)
} else {
  set_dont_use $::env(SYNTH_DONT_USE_CELLS)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# Constant and equal registers stay, so that the register list matches the RTL
# and every flop can take a scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
write_netlist $::env(SYNTH_NETLIST)
