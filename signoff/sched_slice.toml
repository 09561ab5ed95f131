include = "signoff/sched_slice.limits.toml"
design = "designs/sched_slice.json"

[files]
synth = "build/sched_slice/synth.v"
def = "build/sched_slice/final.def"
gds = "build/sched_slice/final.gds"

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

# checkers bound into the slice: deq_slot alternation at its ports; sign-off
# does not allow a bind in the bench itself, and the slice is tested where it
# stands, so the top's RTL comes first
[[extra_bench]]
top = "sched_tb"
files = [
  "rtl/top/sched_dispatcher.sv",
  "rtl/top/sched_grant_counters.sv",
  "rtl/top/sched_reg_port.sv",
  "rtl/top/sched_register_file.sv",
  "rtl/top/sched_slice_pick.sv",
  "rtl/top/sched_summary_table.sv",
  "rtl/top/sched_sweep.sv",
  "rtl/top/sched_top.sv",
  "tb/sched_tb_pkg.sv",
  "tb/sched_tb.sv",
  "tb/sched_slice_checks.sv",
]
plusargs = ["+test=directed", "+test=random +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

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
