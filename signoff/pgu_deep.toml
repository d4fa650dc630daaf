# Grand-product unit sign-off, derivative with one deep SRAM a lane

include = "signoff/pgu.limits.toml"
name = "pgu_deep"
design = "design_deep.json"
patience = 3

# Flow folder and clock period in ps; a run on a saved copy takes -D flow=FOLDER
[vars]
flow = "build/deep/flow"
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

# Slot memory, four chunk slots of 64 words in each
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en at 0"

# Workload activity for power and drop
# A lane makes the same accesses as with four shallow SRAMs, so each deep SRAM is taken at the 8 mW of the four
# that it replaces.
[power]
workload = "test=workload"
mode = "func"
macro_mw = { fakeram7_256x256 = 8.0 }

# Canonical words leave bit 31 of each egress word at 0
[[allow]]
what = "constant_output"
names = ["egress_tdata[31]", "egress_tdata[63]", "egress_tdata[95]", "egress_tdata[127]"]
reason = "every egress word is a canonical field element below p < 2^31, so its top bit is always 0"

# Outline sized at the derivative's freeze from 62% utilization of its netlist with scan, taps and spares
# The strip keeps the unit's 110.16 um height, and 28,366.2 um2 of cells and SRAM ask for a core 432.27 um long.
# The die of 434.484 x 110.16 um is 47,863 um2, 34.3% less than the unit's 72,811 um2.
[[goal]]
figure = "die_area_um2"
max = 47900

# Power at TT on the workload at 666 ps, at most release 1.5's
[[goal]]
figure = "power_mw"
max = 101.5

# Speed grade of release 1.5
[[goal]]
figure = "period_ns"
max = 0.666
