include = ["signoff/sched_top.limits.toml", "signoff/sched_top_bumps.toml"]
design = "design.json"
patience = 3

# the slice's views; CI points this at views of the placed slice
[vars]
slice_views = "build/sched_slice"

[files]
synth = "build/sched_top/synth.v"
def = "build/sched_top/final.def"
gds = "build/sched_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_top_shift.sdc"]

[[macro]]
name = "sched_slice"
lef = "$slice_views/sched_slice.lef"
gds = "build/sched_slice/final.gds"
lib = { slow = "$slice_views/sched_slice_slow.lib", typical = "$slice_views/sched_slice_typical.lib", fast = "$slice_views/sched_slice_fast.lib" }
report = "build/signoff/sched_slice/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# The counters run loads some grant counters near 2^32 and 2^64 through a
# backdoor bound into the counter memory model, which the design check does
# not allow in the bench itself. It counts for coverage and mutants only.
[[extra_bench]]
top = "sched_tb"
files = ["tb/sched_tb_pkg.sv", "tb/sched_tb.sv", "tb/sched_counter_backdoor.sv"]
plusargs = ["+test=counters"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]"]
reason = "no register has a field in bit 30 of the write data"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer of its own clock, and the management reset also through one of clk, so that a core reset ending within a management reset leaves the register port's core side waiting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
gated_by = ["u_core_reset.rst", "u_mgmt_reset.rst"]
reason = "register-port request and acknowledge, each through a two-flop synchronizer; the acknowledge's is cleared by the management reset, and the request's has no clear, so that the core side sees the request through a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
gated_by = ["u_reg_port.request"]
reason = "held in the management domain while the request is up, and taken in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_rdata"]
gated_by = ["u_reg_port.core_ack"]
reason = "held in the core domain until the request falls, and taken in the management domain only after the synchronized acknowledge"
