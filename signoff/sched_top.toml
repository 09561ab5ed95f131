include = "signoff/sched_top.limits.toml"
design = "design.json"
patience = 3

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
lef = "build/sched_slice/sched_slice.lef"
gds = "build/sched_slice/final.gds"
lib = { slow = "build/sched_slice/sched_slice_slow.lib", typical = "build/sched_slice/sched_slice_typical.lib", fast = "build/sched_slice/sched_slice_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
