yosys -import

# both copies of the slice, each flattened on its own
proc read_slice {folder name} {
  set files [list $folder/common/sched_pkg.sv]
  foreach file [lsort [glob $folder/common/*.sv $folder/slice/*.sv]] {
    if {![string match */sched_pkg.sv $file]} {
      lappend files $file
    }
  }
  design -reset
  read_slang -D SYNTHESIS --top sched_slice {*}$files tests/formal/memory_cut.sv tests/formal/clock_gate.sv
  hierarchy -top sched_slice
  yosys proc

  # an undefined mux input would become a separate free value in each copy,
  # so both copies take the defined input instead
  opt -mux_undef
  memory
  flatten
  opt -mux_undef
  dffunmap
  opt_clean
  yosys rename sched_slice $name
  design -stash $name
}

read_slice $::env(GOLD_RTL) slice_gold
read_slice $::env(GATE_RTL) slice_gate

design -copy-from slice_gold -as slice_gold slice_gold
design -copy-from slice_gate -as slice_gate slice_gate
design -copy-from slice_gold memory_port_128 memory_port_34 memory_port_32

miter -equiv -flatten -make_assert slice_gold slice_gate miter
hierarchy -top miter
stat
write_rtlil $::env(MITER)
