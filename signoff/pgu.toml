# Grand-product unit sign-off

include = "signoff/pgu.limits.toml"
design = "design.json"
patience = 3

# Flow folder and clock period in ps; a run on a saved copy takes -D flow=FOLDER, another period -D period=PS
[vars]
flow = "build/flow"
period = "666"

# The synthesized netlist and the routed layout
[files]
synth = "$flow/synth.v"
def = "$flow/eco_route.def"
gds = "$flow/pgu.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/pgu_func.sdc"]
vars = { PERIOD_PS = "$period" }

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

# Canonical words leave bit 31 of each egress word at 0
[[allow]]
what = "constant_output"
names = ["egress_tdata[31]", "egress_tdata[63]", "egress_tdata[95]", "egress_tdata[127]"]
reason = "every egress word is a canonical field element below p < 2^31, so its top bit is always 0"

# Power at TT on the workload, the SRAMs at the limits' estimate
# Release 1.3 drew 112.5 mW, 76.3 mW of it in the standard cells. The goal takes 10% off the standard cells with the
# function, the port timing, the outline and the pins unchanged. Release 1.5 keeps it at 666 ps, so the energy per
# tuple falls with the period.
[[goal]]
figure = "power_mw"
max = 105.0

# Speed grade of release 1.5
# The prover chip's next core clock is 1.5 GHz, so the unit closes at 666 ps, inside the specification's
# longest period of 709 ps. The port budgets stay in picoseconds.
[[goal]]
figure = "period_ns"
max = 0.666
