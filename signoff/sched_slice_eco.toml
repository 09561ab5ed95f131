include = "signoff/sched_slice.limits.toml"
design = "designs/sched_slice_eco.json"

[files]
synth = "build/eco/sched_slice/synth.v"
def = "build/eco/sched_slice/final.def"
gds = "build/eco/sched_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# the top's memories, for the testbench, which tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# the slice's checkers, as for the frozen slice; the hold's checker finds no
# hold module here and drops out
[[extra_bench]]
top = "sched_tb"
files = [
  "build/eco/src/rtl/top/sched_dispatcher.sv",
  "build/eco/src/rtl/top/sched_grant_counters.sv",
  "build/eco/src/rtl/top/sched_reg_port.sv",
  "build/eco/src/rtl/top/sched_register_file.sv",
  "build/eco/src/rtl/top/sched_slice_pick.sv",
  "build/eco/src/rtl/top/sched_summary_table.sv",
  "build/eco/src/rtl/top/sched_sweep.sv",
  "build/eco/src/rtl/top/sched_top.sv",
  "build/eco/src/tb/sched_tb_pkg.sv",
  "build/eco/src/tb/sched_tb.sv",
  "build/eco/src/tb/sched_slice_checks.sv",
]
plusargs = ["+test=directed +cases=build/eco/src/tests/cases", "+test=random +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# a metal-only change on M2 to M4: the outline, the pins, the clock tree and
# every cell in its place, fill included, with the slice's upper routing
# layers as they were
[frozen]
start = "build/sched_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6"]

# port budgets: the top's request budget at the west edge, and 30% of the
# period kept inside the slice on every slice-top path at the east edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.875]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "resp_*"
modes = ["func"]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.875]

# at most 3% of the frozen slice's 21,177 placed cells change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 635
