# Sign-off configuration of the block dowitcher
include = "signoff/dowitcher.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/dowitcher.v"
def = "build/flow/final/dowitcher.def"
gds = "build/flow/final/dowitcher.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched after the floorplan; functional mode holds scan_en low"

[power]
workload = "test=workload"
