include = ["signoff/sched_top.limits.toml", "signoff/sched_top_bumps.toml"]
design = "designs/sched_top_eco.json"
patience = 3

# release 1.1: the top with the reset fix, as an ECO on the routed top of
# release 1.0.1, on the patched slices
[files]
synth = "build/eco/sched_top/synth.v"
def = "build/eco/sched_top/final.def"
gds = "build/eco/sched_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_top_shift.sdc"]

[[macro]]
name = "sched_slice"
lef = "build/eco/sched_slice/sched_slice.lef"
gds = "build/eco/sched_slice/final.gds"
lib = { slow = "build/eco/sched_slice/sched_slice_slow.lib", typical = "build/eco/sched_slice/sched_slice_typical.lib", fast = "build/eco/sched_slice/sched_slice_fast.lib" }
report = "build/signoff/sched_slice_eco/report.json"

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
# the counters run, as at the frozen top, on the patched testbench
[[extra_bench]]
top = "sched_tb"
files = ["build/eco/src/tb/sched_tb_pkg.sv", "build/eco/src/tb/sched_tb.sv", "build/eco/src/tb/sched_counter_backdoor.sv"]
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

# The synchronizer's two flops are spare flops of the pool, under their
# spare names (the spare map of the change names them), and no other used
# spare flop takes mgmt_rst_n.
[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["spare_i*_flop"]
modes = ["func"]
reason = "the management reset as the core clock sees it, through a two-flop synchronizer of clk, so that a core reset ending within a management reset leaves the register port's core side waiting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
gated_by = ["u_core_reset.rst", "u_mgmt_reset.rst"]
reason = "register-port request and acknowledge, each through a two-flop synchronizer cleared by its own domain's reset"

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

# the reset fix keeps the outline, the pins and every cell that it does not remove
# a metal-only change on M2 to M4 of the routed top: the outline, the pins,
# the clock tree and every cell in its place, fill included, with the upper
# routing layers and the power mesh as they were
[frozen]
start = "build/sched_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 319
