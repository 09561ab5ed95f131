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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
