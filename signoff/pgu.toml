# Grand-product unit sign-off

include = "signoff/pgu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pgu.v"
def = "build/flow/final/pgu.def"
gds = "build/flow/final/pgu.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/pgu_func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/pgu_shift.sdc"]

# Slot memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en at 0"

# Workload activity for power and drop
[power]
workload = "test=workload"
mode = "func"
