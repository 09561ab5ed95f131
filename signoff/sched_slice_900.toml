include = "signoff/sched_slice_900.limits.toml"
design = "designs/sched_slice_900.json"

# the 900 MHz grade of the slice: the 800 MHz grade's RTL and constraints in
# the same outline, pins and pin order
[files]
synth = "build/sched_slice_900/synth.v"
def = "build/sched_slice_900/final.def"
gds = "build/sched_slice_900/final.gds"

# The constraints are those of the 800 MHz grade, and derive every period
# and budget from the grade's period, which each mode sets.
[[mode]]
name = "func"
sdc = ["constraints/sched_slice.sdc"]
vars = { SCHED_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sched_slice_shift.sdc"]
vars = { SCHED_PERIOD_PS = "1111" }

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

# port budgets: the top's request budgets at the west edge (533 ps in and
# 498 ps out at 1.111 ns, rounded up to 534 and 498) with 40 ps for the port
# buffer and wire, and 30% of the period kept inside the slice on every
# slice-top path at the east edge, so 70% outside
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_ns = [0.0, 0.538]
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
input_ns = [0.0, 0.574]
output_ns = [0.0, 0.538]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "resp_*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 70.0]
